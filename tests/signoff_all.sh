#!/usr/bin/env bash
# Sign-off of the partition and the top on their final layouts, then the project's own checks of
# what the sign-off command does not measure. Every step runs, whatever the one before gave.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/signoff_all

step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%6d s  PASS  %s\n' $((SECONDS - start)) "$name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%6d s  FAIL  %s\n' $((SECONDS - start)) "$name"
    fi
    grep -E '^(SIGNOFF|FAIL|OPEN|ERROR)|PASS$|FAIL$' "$log" | tail -12 | sed 's/^/        /'
}

# A long step that needs no other: started at once in the background, judged at the end.
background=()
background_step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    rm -f "$log.status"
    ( start=$SECONDS; "$@" > "$log" 2>&1; echo "$? $((SECONDS - start))" > "$log.status" ) &
    background+=("$name")
}

background_result() {
    local name=$1
    local log=build/signoff_all/$name.log
    local status=1 seconds=0
    [ -f "$log.status" ] && read -r status seconds < "$log.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%6d s  PASS  %s\n' "$seconds" "$name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%6d s  FAIL  %s\n' "$seconds" "$name"
    fi
    grep -E '^antenna: ' "$log" | tail -6 | sed 's/^/        /'
}

# Only SIGNOFF PASS signs a level off.
signed_off() {
    local log
    log=$(mktemp)
    signoff run "$@" -j "$threads" --record | tee "$log"
    grep -q '^SIGNOFF PASS' "$log"
    local status=$?
    rm -f "$log"
    return $status
}

# STRICTER ANTENNA DECK
# The kit's antenna deck with diodes counted only below the summed layer, on both layouts.
background_step antenna_rcu_gemv bash tests/antenna_strict.sh --out build/antenna/rcu_gemv \
    build/rcu_gemv/rcu_gemv.gds rcu_gemv
background_step antenna_rcu_top bash tests/antenna_strict.sh --out build/antenna/rcu_top \
    build/rcu_top/rcu_top.gds rcu_top

# SURVIVING MUTANTS
# Each survivor of the sign-off mutant runs against the original RTL, port by port, on every bench
# run of its level, and the bad case with a mutant that does reach a port.
background_step survivors bash tests/survivors.sh --out build/survivors
background_step survivors_bad bash tests/survivors_bad.sh --out build/survivors_bad

# SIGN-OFF COMMAND
# One layout of each level, signed off under the specification's limits at 120 MHz and under the
# grade's at 140 MHz. The top's feed points and partition power must match the layout and the
# partition's run at the same grade first.
step signoff_rcu_gemv signed_off signoff/rcu_gemv.toml
step signoff_rcu_gemv_140 signed_off signoff/rcu_gemv_140.toml
step supply_sources bash tests/supply_sources_bad.sh build/rcu_top/8_eco.def build/signoff/rcu_gemv/report.json \
    signoff/rcu_top_supply.toml
step supply_sources_140 bash tests/supply_sources_bad.sh build/rcu_top/8_eco.def \
    build/signoff/rcu_gemv_140/report.json signoff/rcu_top_140_supply.toml
step signoff_rcu_top signed_off signoff/rcu_top.toml
step signoff_rcu_top_140 signed_off signoff/rcu_top_140.toml

# IDLE POWER
# Both grades with no command, the partitions at their leakage. That figure holds only while no
# partition clock toggles in the power window, which idle_clocks reads from the same runs.
step supply_sources_idle bash tests/supply_sources_bad.sh --leakage build/rcu_top/8_eco.def \
    build/signoff/rcu_gemv/report.json signoff/rcu_top_idle_supply.toml
step supply_sources_140_idle bash tests/supply_sources_bad.sh --leakage build/rcu_top/8_eco.def \
    build/signoff/rcu_gemv_140/report.json signoff/rcu_top_140_idle_supply.toml
step signoff_rcu_top_idle signed_off signoff/rcu_top_idle.toml
step signoff_rcu_top_140_idle signed_off signoff/rcu_top_140_idle.toml
step idle_clocks python3 scripts/idle_clocks.py build/signoff/rcu_top_idle
step idle_clocks_140 python3 scripts/idle_clocks.py build/signoff/rcu_top_140_idle
step idle_clocks_bad bash tests/idle_clocks_bad.sh build/signoff/rcu_top_idle

# OWN CHECKS
step flat_timing make THREADS="$threads" top-flat
step flat_handover_bad make THREADS="$threads" top-flat-bad
step ir_drop_sum python3 scripts/check_ir_sum.py
step ir_drop_sum_140 python3 scripts/check_ir_sum.py --partition build/signoff/rcu_gemv_140/report.json \
    --top build/signoff/rcu_top_140/report.json
step floorplan_rcu_gemv make THREADS="$threads" gemv-check-final
step floorplan_rcu_top make THREADS="$threads" top-check-final
step floorplan_check_bad bash tests/check_floorplan_bad.sh
step top_equiv_bad make THREADS="$threads" top-equiv-bad
step hub_cuts make THREADS="$threads" top-cuts
step hub_cuts_bad make THREADS="$threads" top-cuts-bad
step hub_cuts_final make THREADS="$threads" top-cuts-final

# SPARE-PIN TRIAL
# The kept metal-fix library's bad cases read the files that the trial writes, so they run after it.
step spare_trial make THREADS="$threads" top-spare-trial
step spare_trial_bad make THREADS="$threads" top-spare-trial-bad
step metal_splice_bad bash tests/metal_splice_bad.sh
step fix_list_bad bash tests/check_floorplan_bad.sh --fix-list build/rcu_top/spare_trial/round_0/9_metal.def \
    build/rcu_top/spare_trial/round_0/fix_list.txt
step clock_trees make THREADS="$threads" top-clocks
step memory_clocks make THREADS="$threads" memory-clocks
step scan_shift bash tests/scan_shift.sh --gemv build/rcu_gemv/8_eco.v --top build/rcu_top/8_eco.v
step scan_reset bash tests/scan_reset.sh --gemv build/rcu_gemv/8_eco.v --top build/rcu_top/8_eco.v
step four_state_reset bash tests/four_state_reset.sh
step kit_traces bash tests/compare_traces.sh
step fab_reset_stop bash tests/fab_reset_stop.sh
step fab_reset_stop_bad bash tests/fab_reset_stop_bad.sh

# HAND-OFF
step handoff_check make THREADS="$threads" handoff-check
step handoff_check_bad bash tests/check_handoff_bad.sh
step abstract_check make THREADS="$threads" abstract-check
step abstract_check_bad make THREADS="$threads" abstract-check-bad
step antenna_strict_bad bash tests/antenna_strict_bad.sh
step gds_top_rcu_gemv python3 scripts/check_gds_top.py build/rcu_gemv/rcu_gemv.gds rcu_gemv
step gds_top_rcu_top python3 scripts/check_gds_top.py build/rcu_top/rcu_top.gds rcu_top
step gds_top_bad bash tests/check_gds_top_bad.sh
step cell_report python3 scripts/cell_report.py
step area_report make THREADS="$threads" area-report
wait
for name in "${background[@]}"; do
    background_result "$name"
done

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
