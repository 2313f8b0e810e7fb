#!/usr/bin/env bash
# Continuous integration: bench and mutants, the partition and the top through placement,
# equivalence, early sign-off runs and the floorplan checks.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%6d s  PASS  %s\n' $((SECONDS - start)) "$name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%6d s  FAIL  %s\n' $((SECONDS - start)) "$name"
        tail -30 "$log" | sed 's/^/        /'
    fi
}

# A verdict other than PASS, PARTIAL or OPEN (misses all on the pending list) fails the step.
signoff_step() {
    local log
    log=$(mktemp)
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    if [ $status -ne 0 ] || ! grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)' "$log"; then
        rm -f "$log"
        return 1
    fi
    rm -f "$log"
}

# MODEL AND ELABORATION
step model_tests python3 -m pytest -q model
step lanes_check bash tests/check_lanes.sh
step packages_bad bash tests/check_packages_bad.sh

# FUNCTION
step top_function signoff_step signoff/rcu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step gemv_function signoff_step signoff/rcu_gemv.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_gemv_function
# The 140 MHz grade's configurations and design files, whose bench runs in make signoff.
step top_grade_design signoff_step signoff/rcu_top_140.toml --only lock,design --out build/signoff/ci_top_140
step gemv_grade_design signoff_step signoff/rcu_gemv_140.toml --only lock,design --out build/signoff/ci_gemv_140
# The idle configurations of both grades, whose power runs in make signoff. Their workload is not one
# of the design file's runs, so the bench plays it here at both core periods.
step top_idle_design signoff_step signoff/rcu_top_idle.toml --only lock,design --out build/signoff/ci_top_idle
step top_idle_grade_design signoff_step signoff/rcu_top_140_idle.toml --only lock,design --out build/signoff/ci_top_140_idle
step idle_case bash tests/run_bench.sh --build build/bench_idle --run "+test=idle" --period 8.333 --period 7.143 \
    --jobs "$threads"

# PARTITION THROUGH PLACEMENT, EQUIVALENCE
step gemv_flow make THREADS="$threads" ci-flow
step gemv_early make THREADS="$threads" ci-early
step gemv_floorplan make THREADS="$threads" gemv-check

# TOP THROUGH PLACEMENT ON THE PLACED PARTITION'S VIEWS
step top_flow make THREADS="$threads" GEMV_VIEWS_DIR=build/rcu_top/views top-place
step top_early make THREADS="$threads" GEMV_VIEWS_DIR=build/rcu_top/views top-early
step top_floorplan make THREADS="$threads" GEMV_VIEWS_DIR=build/rcu_top/views top-check
step floorplan_check_bad env GEMV_VIEWS_DIR=build/rcu_top/views bash tests/check_floorplan_bad.sh
# The hub cut count on CI's own placement, with every routing obstruction subtracted. Its bad case
# runs in make signoff. On these early views the worst cut needed 73.6% of its tracks in release
# 1.1 (runs/clean_1_1.rst) and 66.5% in release 1.3, against the 70% limit.
step top_cuts make THREADS="$threads" GEMV_VIEWS_DIR=build/rcu_top/views top-cuts

# OWN CHECKS OF THE SIMULATIONS
step kit_traces bash tests/compare_traces.sh
step kit_traces_bad bash tests/compare_traces_bad.sh
# When a fabric reset stops the decoder, from the bench's sweep; its bad case is the beat register
# without its reset, a sign-off mutant that the bench lets through.
step fab_reset_stop bash tests/fab_reset_stop.sh
step fab_reset_stop_bad bash tests/fab_reset_stop_bad.sh
step four_state_reset bash tests/four_state_reset.sh
step four_state_reset_bad bash tests/four_state_reset_bad.sh
step scan_shift bash tests/scan_shift.sh
step scan_shift_bad bash tests/scan_shift_bad.sh
step scan_reset bash tests/scan_reset.sh --gemv build/rcu_gemv/5_place.v --top build/rcu_top/5_place.v
step scan_reset_bad bash tests/scan_reset_bad.sh --gemv build/rcu_gemv/5_place.v --top build/rcu_top/5_place.v
step ir_sum_bad bash tests/check_ir_sum_bad.sh
step gds_top_bad bash tests/check_gds_top_bad.sh

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
