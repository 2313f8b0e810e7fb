#!/usr/bin/env bash
# Usage: make top-cuts-bad, or ROUTER=COMMAND tests/hub_cuts_bad.sh [PLACED_ODB]
#
# Runs scripts/hub_cuts.tcl on the top's placed database, where it must pass, and on a copy in
# which each pair of state memories stands upright again, face to face across a horizontal channel
# in the middle of the hub as in release 1.0, where it must fail.

set -u
cd "$(dirname "$0")/.."

placed=${1:-build/rcu_top/5_place.odb}
work=build/hub_cuts_bad
mkdir -p "$work"
# The place-and-route command line comes from make (ROUTER in tools/tools.mk).
router=${ROUTER:?run this test through make top-cuts-bad}

run_cuts() {
    CUTS_DB=$1 CUTS_OUT=$2 $router scripts/hub_cuts.tcl
}

# CLEAN INPUT
if ! run_cuts "$placed" "$work/clean.txt" > "$work/clean.log" 2>&1; then
    echo "FAIL clean: the count does not pass on $placed"
    tail -3 "$work/clean.log"
    exit 1
fi
echo "PASS clean: $(grep '^hub_cuts:' "$work/clean.log")"

# UPRIGHT PAIRS
cat > "$work/upright.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set memories {}
foreach inst [\$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[\$inst getMaster] getName]]} {
        lappend memories \$inst
    }
}
if {[llength \$memories] != 4} {
    error "expected four state memories"
}
foreach {west east} \$memories {
    set box [\$west getBBox]
    set pair_box [\$east getBBox]
    set middle_x [expr {([\$box xMin] + [\$pair_box xMax]) / 2}]
    set middle_y [expr {([\$box yMin] + [\$box yMax]) / 2}]
    set width [[\$west getMaster] getWidth]
    set height [[\$west getMaster] getHeight]
    set left [expr {\$middle_x - \$width / 2}]
    \$west setPlacementStatus PLACED
    \$east setPlacementStatus PLACED
    \$west setOrient R0
    \$west setLocation \$left [expr {\$middle_y + 45360}]
    \$east setOrient MX
    \$east setLocation \$left [expr {\$middle_y - 45360 - \$height}]
}
write_db $work/upright.odb
TCL
if ! $router "$work/upright.tcl" > "$work/upright_write.log" 2>&1; then
    echo "FAIL upright: the broken copy could not be written"
    tail -3 "$work/upright_write.log"
    exit 1
fi
if run_cuts "$work/upright.odb" "$work/upright.txt" > "$work/upright.log" 2>&1; then
    echo "FAIL upright: the count passed with upright memories across the hub"
    exit 1
fi
if ! grep -q 'FAIL, a cut needs more than' "$work/upright.log"; then
    echo "FAIL upright: the count failed, but not on a cut"
    tail -3 "$work/upright.log"
    exit 1
fi
echo "PASS upright: $(grep '^worst:' "$work/upright.txt")"
