#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Bad case of tests/fab_reset_stop.sh: the input FIFO's beat register loses its reset, as in the
# sign-off mutant that the bench lets through. The decoder then takes the step's last beat one core
# edge after the fabric reset reaches the core, and the check must fail on the outcome alone.
out=build/fab_reset_stop_bad
[ "${1:-}" = "--out" ] && out=$2
rm -rf "$out"
mkdir -p "$out/tree"
cp -r rtl tb tests design.json "$out/tree/"

python3 - "$out/tree/rtl/rcu_fifo_in.sv" <<'EOF'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
old = ("  always_ff @(posedge core_clk or negedge core_half_rst_n) begin\n"
       "    if (!core_half_rst_n) begin\n"
       "      beat_valid <= 1'b0;\n"
       "    end else if (load) begin\n")
new = ("  always_ff @(posedge core_clk) begin\n"
       "    if (load) begin\n")
if text.count(old) != 1:
    sys.exit("the beat register's reset is not in rtl/rcu_fifo_in.sv as expected")
path.write_text(text.replace(old, new))
EOF
[ $? -eq 0 ] || exit 1

bash "$out/tree/tests/fab_reset_stop.sh" --out "$out/run" > "$out/run.log" 2>&1
status=$?
tail -n 20 "$out/run.log"
if [ $status -eq 0 ]; then
    echo "BAD CASE FAIL: the check passed the beat register without its reset"
    exit 1
fi
if grep -q "the bench's reset_fab run failed" "$out/run.log" || ! grep -q "gave in flight, expected not run" "$out/run.log"; then
    echo "BAD CASE FAIL: the check failed, but not on a sweep outcome"
    exit 1
fi
echo "BAD CASE PASS: the check fails on the sweep outcomes of the beat register without its reset"
