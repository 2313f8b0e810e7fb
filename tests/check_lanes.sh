#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
message="rcu_gemv needs LANES = 16"
failures=0

# TOOLS AND KIT
for tool in verilator yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not hold ihp-sg13g2"
  exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
libraries=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
)
for file in "${models[@]}" "${libraries[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing kit file $file"
    exit 1
  fi
done

sources=(
  "$root/rtl/rcu_mac_lane.sv"
  "$root/rtl/rcu_checksum_lane.sv"
  "$root/rtl/ihp/rcu_sram_weight.sv"
  "$root/rtl/ihp/rcu_sram_checksum.sv"
  "$root/rtl/ihp/rcu_clock_gate.sv"
  "$root/rtl/rcu_gemv.sv"
)

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ELABORATION
# Kit models give lint warnings of their own, so only the elaboration check is made fatal.
run_verilator() {
  verilator --lint-only -Wno-fatal -Werror-USERFATAL -DFUNCTIONAL --top-module rcu_gemv \
    "$1" "${sources[@]}" "${models[@]}" > "$2" 2>&1
}

run_yosys() {
  local script=""
  for file in "${libraries[@]}"; do
    script+="read_liberty -lib $file; "
  done
  script+="read_slang --top rcu_gemv $1 ${sources[*]}; hierarchy -check -top rcu_gemv"
  yosys -p "$script" > "$2" 2>&1
}

# Verdict for one tool at one lane count. A rejection counts only when it names the lane check.
judge() {
  local tool=$1 lanes=$2 status=$3 log=$4
  if [ "$lanes" = 16 ]; then
    if [ "$status" = 0 ]; then
      echo "PASS: $tool accepts LANES = 16"
    else
      echo "FAIL: $tool rejects LANES = 16 (log follows)"
      tail -n 20 "$log"
      failures=$((failures + 1))
    fi
  elif [ "$status" != 0 ] && grep -q "$message" "$log"; then
    echo "PASS: $tool rejects LANES = $lanes at the lane check"
  elif [ "$status" != 0 ]; then
    echo "FAIL: $tool rejects LANES = $lanes, but not at the lane check (log follows)"
    tail -n 20 "$log"
    failures=$((failures + 1))
  else
    echo "FAIL: $tool accepts LANES = $lanes"
    failures=$((failures + 1))
  fi
}

for lanes in 15 16; do
  mkdir -p "$work/$lanes"
  package=$work/$lanes/rcu_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/rcu_pkg.sv" > "$package"
  if ! grep -q "localparam int LANES = $lanes;" "$package"; then
    echo "FAIL: could not set LANES = $lanes in a copy of rcu_pkg.sv"
    failures=$((failures + 1))
    continue
  fi

  run_verilator "$package" "$work/$lanes/verilator.log"
  judge Verilator "$lanes" $? "$work/$lanes/verilator.log"

  run_yosys "$package" "$work/$lanes/yosys.log"
  judge Yosys "$lanes" $? "$work/$lanes/yosys.log"
done

if [ "$failures" -ne 0 ]; then
  echo "LANES CHECK FAIL: $failures outcomes wrong"
  exit 1
fi
echo "LANES CHECK PASS"
