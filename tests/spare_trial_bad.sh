#!/usr/bin/env bash
# Usage: make top-spare-trial-bad, or ROUTER=COMMAND tests/spare_trial_bad.sh START_DEF WORK_DIR
#
# In a copy of START_DEF, takes the Metal2 obstruction off cluster 19's a21oi output and covers the
# pin with a Metal2 wire of the nearest other net, as release 1.4 found it on release 1.3's top.
# The spare-pin trial then runs its round of that output on the copy, where it must fail and name
# spare_19_aoi_0/Y.

set -u
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "usage: tests/spare_trial_bad.sh START_DEF WORK_DIR"; exit 2; }
start=$1
work=$2
router=${ROUTER:?run this test through make top-spare-trial-bad}
export FLOW_KIT=build/kit RCU_GEMV_VIEWS=${GEMV_VIEWS_DIR:-build/rcu_gemv/views}
cell=spare_19_aoi_0
pin=Y
rm -rf "$work"
mkdir -p "$work/find"

# COVERED COPY
cat > "$work/cover.tcl" <<TCL
source flow/common.tcl
set flow(block) rcu_top
source \$env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
read_lef \$kit(tech_lef)
read_lef \$kit(cell_lef)
foreach lef \$kit(macro_lef) {
    read_lef \$lef
}
read_def $start
set block [ord::get_db_block]
set inst [\$block findInst $cell]
if {\$inst eq "NULL"} {
    flow_fail "no $cell"
}
set term [\$inst findITerm $pin]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set shapes {}
foreach shape [\$term getGeometries] {
    lassign \$shape layer box
    if {[\$layer getName] eq "Metal1"} {
        lappend shapes [list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]
    }
}

# Obstructions over the pin
set removed 0
foreach box \$shapes {
    lassign \$box x0 y0 x1 y1
    foreach obstruction [\$block getObstructions] {
        set cover [\$obstruction getBBox]
        if {[\$cover getTechLayer] eq \$metal2 && [\$cover xMin] < \$x1 && \$x0 < [\$cover xMax]
            && [\$cover yMin] < \$y1 && \$y0 < [\$cover yMax]} {
            odb::dbObstruction_destroy \$obstruction
            incr removed
        }
    }
}

# Nearest other signal net with wires
lassign [\$term getAvgXY] found px py
set best {}
foreach other [\$block getInsts] {
    if {[string match spare_* [\$other getName]]} {
        continue
    }
    lassign [\$other getLocation] x y
    set distance [expr {abs(\$x - \$px) + abs(\$y - \$py)}]
    if {[llength \$best] && \$distance >= [lindex \$best 0]} {
        continue
    }
    foreach iterm [\$other getITerms] {
        set net [\$iterm getNet]
        if {[\$iterm isOutputSignal] && \$net ne "NULL" && [\$net getSigType] eq "SIGNAL" && [\$net getWire] ne "NULL"} {
            set best [list \$distance \$net]
            break
        }
    }
}
set net [lindex \$best 1]

# One wire along each shape of the pin
set encoder [odb::dbWireEncoder]
\$encoder append [\$net getWire]
foreach box \$shapes {
    lassign \$box x0 y0 x1 y1
    \$encoder newPath \$metal2 ROUTED
    if {\$y1 - \$y0 >= \$x1 - \$x0} {
        set x [expr {(\$x0 + \$x1) / 2}]
        \$encoder addPoint \$x \$y0
        \$encoder addPoint \$x \$y1
    } else {
        set y [expr {(\$y0 + \$y1) / 2}]
        \$encoder addPoint \$x0 \$y
        \$encoder addPoint \$x1 \$y
    }
}
\$encoder end
write_def $work/covered.def
puts "covered: $cell/$pin under [llength \$shapes] Metal2 wires of [\$net getName], \$removed obstructions taken off"
TCL
if ! $router "$work/cover.tcl" > "$work/cover.log" 2>&1; then
    echo "FAIL covered: the covered copy could not be written"
    tail -3 "$work/cover.log"
    exit 1
fi
grep '^covered:' "$work/cover.log"

# ROUND OF THE OUTPUT
round=
number=0
while [ -z "$round" ]; do
    if ! METAL_DIR=$work/find TRIAL_START=$work/covered.def TRIAL_ROUND=$number $router flow/rcu_top/spare_trial.tcl \
        > "$work/find/edit_$number.log" 2>&1; then
        echo "FAIL round: no round of the trial takes $cell/$pin"
        exit 1
    fi
    grep -q "^$cell $pin " "$work/find/trial_pairs.txt" && round=$number
    number=$((number + 1))
done
rm -rf "$work/find"

# TRIAL
if bash tests/spare_trial.sh "$work/covered.def" "$work/trial" "$round" > "$work/trial.log" 2>&1; then
    echo "FAIL covered: the trial passed with $cell/$pin under another net's wire"
    exit 1
fi
if ! grep -q "^spare trial: FAIL $cell/$pin:" "$work/trial.log"; then
    echo "FAIL covered: the trial failed, but does not name $cell/$pin"
    grep '^spare trial: FAIL' "$work/trial.log" | head -5
    exit 1
fi
echo "PASS covered: round $round, $(grep -m 1 "^spare trial: FAIL $cell/$pin:" "$work/trial.log")"
