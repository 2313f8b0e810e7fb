#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/four_state/bad
if [ "${1:-}" = --out ]; then
    out=$2
fi
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# BROKEN COPY
# The alarm flip-flop loses its reset. It then stays unknown from an unknown start. A random start
# brings it up high in about half of the seeds (seed 1 among them), which the port monitor sees
# during the first reset, and leaves it low and unseen in the others.
python3 - "$out/rtl/rcu_config.sv" <<'EOF'
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
old = """  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm <= 1'b0;
    end else if (alarm_set || bad_command || unconfigured_step) begin"""
new = """  always_ff @(posedge core_clk) begin
    if (alarm_set || bad_command || unconfigured_step) begin"""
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
unknown_start=$(grep -c '^FAIL  .*, unknown start, ' "$out/run.log")
first_seed=$(grep -c '^FAIL  .*, random start, seed 1: ' "$out/run.log")
random_starts=$(grep -c '^FAIL  .*, random start, ' "$out/run.log")
if [ "$status" -eq 1 ] && [ "$unknown_start" -eq 1 ] && [ "$first_seed" -eq 1 ]; then
    echo "FOUR-STATE BAD-INPUT PASS: the alarm without reset fails the unknown start and $random_starts random starts"
    exit 0
fi
echo "FOUR-STATE BAD-INPUT FAIL: the alarm without reset was not caught from the unknown start and the random" \
    "start of seed 1 (exit $status)"
exit 1
