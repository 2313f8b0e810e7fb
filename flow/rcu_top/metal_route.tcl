source flow/common.tcl

# SESSION
# A scratch layout read from the edited DEF, in which every net that the fix leaves alone is held
# as fixed special wiring, so that the router can neither move nor rip it up.
set flow(stage) metal_route
set flow(block) rcu_top
set flow(build) $env(METAL_DIR)
set flow(reports) $flow(build)/reports
file mkdir $flow(reports)
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
read_def $flow(build)/9_metal_edit.def
source $flow(build)/metal_nets.tcl

set block [ord::get_db_block]

# HELD WIRING
# Each shape of a net's wire, patches and vias included, becomes a fixed special shape.
proc metal_hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set routed [concat $metal_whole [dict keys $metal_branches]]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} {
        continue
    }
    incr held_shapes [metal_hold $net]
    $net setSpecial
    incr held
}
puts "metal: $held nets held with $held_shapes shapes"

# BRANCHES
# A register output keeps its wires as fixed shapes of its own net, and the router joins only its
# new loads to the driver. The old loads are left off the scratch net, since the held wires reach
# them already.
foreach {name loads} $metal_branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "no net $name"
    }
    set shapes [metal_hold $net]
    set kept 0
    foreach iterm [$net getITerms] {
        set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal] && $load ni $loads} {
            $iterm disconnect
        } else {
            incr kept
        }
    }
    puts "metal: branch of $name, $shapes shapes held, $kept pins to join"
}

# ROUTING
# Metal1 to Metal3 only, so that Via3 and every layer above it keep the start's shapes.
set_routing_layers -signal Metal1-Metal3
global_route -congestion_report_file $flow(reports)/metal_congestion.rpt -verbose
with_output_to_variable route_log {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
        -output_drc $flow(reports)/metal_drc.rpt -verbose 1
}
puts $route_log
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
if {![llength $counts]} {
    flow_fail "no violation count in the router's log"
}
set violations [lindex $counts end]
# The scratch net's held wires stand on pins that it no longer holds, so the router reports shorts
# and small areas there that the spliced layout does not have. The verdict is the router's check of
# the spliced layout in the next step.
puts "metal: violations in the scratch layout $violations"

# Only the routed nets' new wires leave this session. The held shapes are taken off first, since
# some patches are too narrow for a special wire in DEF.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    }
}
write_def $flow(build)/9_metal_routed.def
