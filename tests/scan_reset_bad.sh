#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The procedure without clock cycles during the reset leaves the FIFO write pointers and the
# sent-packet count, which clear on a clock edge, at their old values. Every run must fail on them.
out=build/scan_reset/bad
rm -rf "$out"
mkdir -p "$out"

tests/scan_reset.sh --procedure scan_stopped --out "$out/runs" "$@" > "$out/run.log" 2>&1
status=$?
sed 's/^/      /' "$out/run.log"
failures=$(grep -c '^FAIL  scan_stopped' "$out/run.log")
named=$(grep -c -E '^      u_fifo_(in|out)\.u_write\.write_(count|gray)' "$out/run.log")
if [ "$status" -ne 0 ] && [ "$failures" -eq 3 ] && [ "$named" -gt 0 ]; then
    echo "RESET BAD-INPUT PASS: the procedure with stopped clocks fails all three runs on the write pointers"
    exit 0
fi
echo "RESET BAD-INPUT FAIL: the procedure with stopped clocks was not caught (exit $status, $failures runs failed)"
exit 1
