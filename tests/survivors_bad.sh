#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# A mutant that reaches a port must fail the comparison. Without its reset, the input FIFO's beat
# register lets the decoder take a step's last beat in the first cycle of a fabric reset, so the
# step of one point of the reset_fab run's last-beat sweep runs where it was cancelled before.
out=build/survivors/bad
if [ "${1:-}" = "--out" ] && [ -n "${2:-}" ]; then
    out=$2
elif [ $# -ne 0 ]; then
    echo "Usage: tests/survivors_bad.sh [--out DIR]"
    exit 2
fi
rm -rf "$out"
mkdir -p "$out"

cat > "$out/beat_valid.json" <<'EOF'
[
  {
    "name": "beat_valid",
    "level": "rcu_top",
    "change": "rtl/rcu_fifo_in.sv:124: u_fifo_in.beat_valid is never reset",
    "edits": [
      ["rtl/rcu_fifo_in.sv",
       "  always_ff @(posedge core_clk or negedge core_half_rst_n) begin\n    if (!core_half_rst_n) begin\n      beat_valid <= 1'b0;\n    end else if (load) begin",
       "  always_ff @(posedge core_clk) begin\n    if (load) begin"]
    ],
    "probes": [
      ["fab_rst_core_n", "tb.dut.fab_rst_core_n"],
      ["beat_valid", "tb.dut.u_fifo_in.beat_valid"],
      ["decoder_state", "tb.dut.u_decoder.state"],
      ["issue", "tb.dut.u_decoder.issue"]
    ]
  }
]
EOF

tests/survivors.sh --define "$out/beat_valid.json" --out "$out/runs" > "$out/run.log" 2>&1
status=$?
sed 's/^/      /' "$out/run.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL  beat_valid: [1-9][0-9]* of [0-9]* runs failed or gave a different port trace' "$out/run.log" \
        && grep -q 'ports differ at line' "$out/run.log"; then
    echo "SURVIVORS BAD-INPUT PASS: the beat register without reset changes a port trace and fails"
    exit 0
fi
echo "SURVIVORS BAD-INPUT FAIL: the beat register without reset was not caught (exit $status)"
exit 1
