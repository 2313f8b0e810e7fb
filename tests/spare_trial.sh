#!/usr/bin/env bash
# Usage: make top-spare-trial, or ROUTER=COMMAND tests/spare_trial.sh START_DEF WORK_DIR [ROUND ...]
#
# Connects every spare gate output and spare flip-flop Q of the top to a gate input of its own
# cluster on a scratch copy of START_DEF, with the kept metal-fix library: flow/rcu_top/spare_trial.tcl
# edits the copy and writes the fix list, flow/rcu_top/metal_route.tcl routes the listed nets on
# Metal1 to Metal3 with every other net held, flow/rcu_top/metal_splice.py splices them into the
# start, flow/rcu_top/spare_trial_check.tcl runs the router's design rule check over each cluster
# and looks for open nets, and scripts/check_floorplan.py holds the spliced DEF to the fix list.
# The trial runs in rounds, each in WORK_DIR/round_N; naming rounds runs only those. It fails on
# any output that cannot be reached without a violation, and names it.

set -u
cd "$(dirname "$0")/.."

[ $# -ge 2 ] || { echo "usage: tests/spare_trial.sh START_DEF WORK_DIR [ROUND ...]"; exit 2; }
start=$1
work=$2
shift 2
router=${ROUTER:?run this trial through make top-spare-trial}
[ -f "$start" ] || { echo "spare trial: FAIL, no start layout $start"; exit 1; }
eval "$(sed -n 's/^\(KIT_[A-Z_]*LEF\) := \(.*\)$/\1="\2"/p' build/kit/kit.mk)"
views=${GEMV_VIEWS_DIR:-build/rcu_gemv/views}
# The floorplan check counts the chains through the partitions on the partition's final layout.
partition=${GEMV_DEF:-build/rcu_gemv/8_eco.def}
[ -f "$partition" ] || { echo "spare trial: FAIL, no partition layout $partition"; exit 1; }
lefs="$KIT_TECH_LEF $KIT_CELL_LEF $KIT_MACRO_LEF $views/rcu_gemv.lef"
export FLOW_KIT=build/kit RCU_GEMV_VIEWS=$views
rm -rf "$work"
mkdir -p "$work"
failed=0
outputs=0

round() {
    local number=$1
    local dir=$work/round_$number
    mkdir -p "$dir"
    METAL_DIR=$dir TRIAL_START=$start TRIAL_ROUND=$number $router flow/rcu_top/spare_trial.tcl > "$dir/edit.log" 2>&1 \
        || { echo "spare trial: FAIL round $number, the edit stopped"; tail -3 "$dir/edit.log"; return 1; }
    grep '^spare trial:' "$dir/edit.log"

    METAL_DIR=$dir $router flow/rcu_top/metal_route.tcl > "$dir/route.log" 2>&1 \
        || { echo "spare trial: FAIL round $number, the router stopped"; grep -E 'Error|ERROR' "$dir/route.log" | tail -5; return 1; }
    grep '^metal: violations' "$dir/route.log"

    python3 flow/rcu_top/metal_splice.py "$start" "$dir/9_metal_edit.def" "$dir/9_metal_routed.def" \
        "$dir/fix_list.txt" "$dir/9_metal.def" > "$dir/splice.log" 2>&1 \
        || { echo "spare trial: FAIL round $number, splice: $(tail -1 "$dir/splice.log")"; return 1; }
    tail -1 "$dir/splice.log"

    local verdict=0
    METAL_DIR=$dir $router flow/rcu_top/spare_trial_check.tcl > "$dir/check.log" 2>&1 || verdict=1
    grep -E '^spare trial:|^FLOW FAILED' "$dir/check.log"
    if [ $verdict -eq 0 ] && ! grep -q '^spare trial: every one of' "$dir/check.log"; then
        echo "spare trial: FAIL round $number, the check gave no verdict"
        verdict=1
    fi

    if python3 scripts/check_floorplan.py rcu_top --def "$dir/9_metal.def" --lef $lefs \
        --settings flow/rcu_top/setup.tcl --partition-def "$partition" --fix-list "$dir/fix_list.txt" \
        > "$dir/floorplan.txt" 2>&1; then
        echo "floorplan check with the fix list: $(grep '^PASS fix list' "$dir/floorplan.txt")"
    else
        echo "spare trial: FAIL round $number, the floorplan check with the fix list failed"
        grep '^FAIL' "$dir/floorplan.txt" | head -6
        verdict=1
    fi
    outputs=$((outputs + $(cut -d' ' -f1,2 "$dir/trial_pairs.txt" | sort -u | wc -l)))
    return $verdict
}

# ROUNDS
rounds=("$@")
if [ ${#rounds[@]} -eq 0 ]; then
    round 0 || failed=1
    last=$(sed -n 's/^spare trial: round 0 of rounds 0 to \([0-9]*\),.*/\1/p' "$work/round_0/edit.log")
    [ -n "$last" ] || { echo "spare trial: FAIL, no round count"; exit 1; }
    rounds=($(seq 1 "$last"))
fi
for number in "${rounds[@]}"; do
    round "$number" || failed=1
done

echo
grep -h '^spare trial: FAIL' "$work"/round_*/check.log
if [ $failed -ne 0 ]; then
    echo "spare trial: FAIL, $(grep -h '^spare trial: FAIL spare' "$work"/round_*/check.log | wc -l) outputs cannot be reached"
    exit 1
fi
echo "spare trial: PASS, $outputs outputs reached on Metal1 to Metal3 with every other net held"
