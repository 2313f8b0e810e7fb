#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF_USAGE'
Usage: tests/four_state_reset.sh [--rtl DIR] [--out DIR] [--test NAME] [--seed N] [--seeds COUNT]
                                 [--simulator HOOK]

Plays one short bench run (default the probe case) in the four-state simulator through HOOK
(default tools/four_state_sim.sh), once from all-unknown registers and memories and then from
COUNT random start states (default 8), one for each seed from N (default 1) on. It fails on any
unknown pkt_in_ready, pkt_out_valid or alarm that the port monitor reports after the first reset,
on any unknown bit of a beat taken on pkt_out, and on a bench failure, in any of the runs. --rtl
takes the RTL from a copy of rtl/ instead.
EOF_USAGE
}

rtl=rtl
out=build/four_state
test_name=probe
seed=1
seeds=8
hook=tools/four_state_sim.sh
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$2; shift ;;
        --out) out=$2; shift ;;
        --test) test_name=$2; shift ;;
        --seed) seed=$2; shift ;;
        --seeds) seeds=$2; shift ;;
        --simulator) hook=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done

if ! [[ "$seed" =~ ^[0-9]+$ && "$seeds" =~ ^[0-9]+$ ]] || [ "$seeds" -lt 1 ]; then
    echo "FOUR-STATE FAIL: --seed and --seeds take whole numbers, and at least one random start"
    exit 2
fi

mkdir -p "$out"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ ! -x "$hook" ]; then
    echo "FOUR-STATE FAIL: $hook is missing or not executable"
    exit 1
fi

# SOURCES
if ! python3 - "$rtl" "$out/sources.list" <<'EOF'
import json
import os
import sys

rtl, target = sys.argv[1], sys.argv[2]
with open("design.json") as handle:
    config = json.load(handle)
files = []
for name in config["files"]:
    if name.startswith("rtl/"):
        name = os.path.join(rtl, name[len("rtl/"):])
    if not os.path.isfile(name):
        sys.exit(f"{name} is missing")
    files.append(name)
files += config["bench"]["files"]
with open(target, "w") as handle:
    handle.write("\n".join(files) + "\n")
EOF
then
    echo "FOUR-STATE FAIL: cannot list the sources"
    exit 1
fi

{
    echo +define+FUNCTIONAL
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo --threads
    echo 2
    cat "$out/sources.list"
} > "$out/files.f"

# RUNS
# The port monitor checks the control outputs at every edge once the first reset has been seen.
# It checks only the opcode of a valid pkt_out_data, so every beat that the bench prints is
# searched for unknown bits here. The unknown start runs once, and each seed draws its own random
# start state and its own stimulus.
failed=0
runs=0
run() {
    local run_seed=$1 start=$2 label=$3
    local log=$out/${test_name}_seed${run_seed}_start$start.log
    local begin status tenths last unknown beats unknown_beats
    runs=$((runs + 1))
    begin=$(date +%s%N)
    "$hook" "$out/files.f" rcu_tb "$run_seed" "$start" +test="$test_name" +seed="$run_seed" +show_beats \
        +period_ns=8.333 > "$log" 2>&1
    status=$?
    tenths=$((($(date +%s%N) - begin) / 100000000))
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    unknown=$(grep -c -e ' is unknown' -e 'unknown in a valid beat' "$log")
    beats=$(grep -c -E '^[0-9.]+ ns: out ' "$log")
    unknown_beats=$(grep -E '^[0-9.]+ ns: out ' "$log" | grep -c -E ' [0-9]+ [0-9a-fA-F]*[xXzZ]')
    local problems=()
    [ "$status" -eq 0 ] || problems+=("exit $status")
    [ "$last" = "BENCH PASS" ] || problems+=("last line '${last:0:60}'")
    [ "$unknown" -eq 0 ] || problems+=("$unknown unknown-output reports")
    [ "$unknown_beats" -eq 0 ] || problems+=("$unknown_beats output beats with unknown bits")
    [ "$beats" -gt 0 ] || problems+=("no output beat")
    if grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' "$log"; then
        problems+=("errors in the log")
    fi
    if [ "${#problems[@]}" -eq 0 ]; then
        echo "PASS  $test_name, $label, seed $run_seed: $beats output beats, no unknown control output" \
            "($((tenths / 10)).$((tenths % 10)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $test_name, $label, seed $run_seed: $(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')" \
            "($((tenths / 10)).$((tenths % 10)) s, $log)"
        { grep -m 2 'unknown' "$log"; grep -v 'unknown' "$log" | grep -m 2 -e 'ERROR' -e 'Error'; } \
            | sed 's/^/      /'
    fi
}

run "$seed" 0 "unknown start"
for ((index = 0; index < seeds; index++)); do
    run $((seed + index)) 1 "random start"
done

last_seed=$((seed + seeds - 1))
if [ "$failed" -eq 0 ]; then
    echo "FOUR-STATE PASS: no control output unknown after reset, from an unknown start and from the" \
        "random starts of seeds $seed to $last_seed"
    exit 0
fi
echo "FOUR-STATE FAIL: $failed of $runs runs"
exit 1
