#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The procedure without clock cycles during the reset leaves the registers that clear on a clock
# edge at their old values: the FIFO write pointers, the sent-packet count and the memory enables.
# Every run must fail, naming some of them.
out=build/scan_reset/bad
rm -rf "$out"
mkdir -p "$out"

tests/scan_reset.sh --procedure scan_stopped --out "$out/runs" "$@" > "$out/run.log" 2>&1
status=$?
sed 's/^/      /' "$out/run.log"
failures=$(grep -c '^FAIL  scan_stopped' "$out/run.log")
edge_cleared='u_fifo_(in|out)\.u_write\.write_(count|gray)|u_fifo_out\.sent_(count|gray)'
edge_cleared+='|u_state\.(write|read)_enable_q|g_partition\[[0-3]\]\.u_gemv\.(load_)?valid_s1'
named=$(grep -c -E "^      ($edge_cleared)" "$out/run.log")
result=0
if [ "$status" -ne 0 ] && [ "$failures" -eq 3 ] && [ "$named" -gt 0 ]; then
    echo "RESET BAD-INPUT PASS: the procedure with stopped clocks fails all three runs on the registers cleared on an edge"
else
    echo "RESET BAD-INPUT FAIL: the procedure with stopped clocks was not caught (exit $status, $failures runs failed)"
    result=1
fi

# The first spare flip-flop of the top's netlist with its data and reset on its cluster's tie-high
# net holds 1 after a reset, which the check must name.
top=build/rcu_top/8_eco.v
arguments=("$@")
for index in "${!arguments[@]}"; do
    if [ "${arguments[$index]}" = "--top" ]; then
        top=${arguments[$((index + 1))]}
    fi
done
python3 - "$top" "$out/top_spare_held.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"sg13g2_sdfrbpq_\d (spare_(\d+)_flop_0) \(.*?\);", text, re.S)
if match is None:
    sys.exit("no spare flip-flop in the netlist")
cell = match.group(0)
high = f"spare_{match.group(2)}_high0"
broken = re.sub(r"\.D\([^)]*\)", f".D({high})", cell)
broken = re.sub(r"\.RESET_B\([^)]*\)", f".RESET_B({high})", broken)
open(sys.argv[2], "w").write(text.replace(cell, broken))
print(match.group(1))
PYTHON
tests/scan_reset.sh "$@" --top "$out/top_spare_held.v" --out "$out/spare" > "$out/spare.log" 2>&1
status=$?
sed 's/^/      /' "$out/spare.log"
if [ "$status" -ne 0 ] && grep -q '^RESET FAIL: the functional reset leaves 1 spare flip-flops other than 0' "$out/spare.log"; then
    echo "RESET BAD-INPUT PASS: a spare flip-flop held at 1 is named"
else
    echo "RESET BAD-INPUT FAIL: a spare flip-flop held at 1 was not caught (exit $status)"
    result=1
fi
exit $result
