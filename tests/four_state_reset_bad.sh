#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/four_state/bad
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# BROKEN COPY
# The alarm flip-flop loses its reset. It then stays unknown from an unknown start, and the random
# start of seed 1 brings it up high, which the port monitor sees during the first reset.
python3 - "$out/rtl/rcu_config.sv" <<'EOF'
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
old = """  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm <= 1'b0;
    end else if (alarm_set) begin"""
new = """  always_ff @(posedge core_clk) begin
    if (alarm_set) begin"""
if text.count(old) != 1:
    sys.exit("the alarm flip-flop of rcu_config.sv is not where it was")
with open(path, "w") as handle:
    handle.write(text.replace(old, new))
EOF
[ $? -eq 0 ] || { echo "FOUR-STATE BAD-INPUT FAIL: the broken copy was not written"; exit 1; }
diff -u rtl/rcu_config.sv "$out/rtl/rcu_config.sv" | sed 's/^/      /'

tests/four_state_reset.sh --rtl "$out/rtl" --out "$out/runs" > "$out/run.log" 2>&1
status=$?
sed 's/^/      /' "$out/run.log"
if [ "$status" -ne 0 ] && [ "$(grep -c '^FAIL ' "$out/run.log")" -eq 2 ]; then
    echo "FOUR-STATE BAD-INPUT PASS: the alarm without reset fails both runs"
    exit 0
fi
echo "FOUR-STATE BAD-INPUT FAIL: the alarm without reset was not caught in both runs (exit $status)"
exit 1
