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
# A register output keeps its wires as fixed shapes of its own net, and its new loads are joined to
# the held Metal2 or Metal3 wire nearest to them, which stands in as a pin. The driver is left off
# with the old loads, because the held via takes its access point and the router would reach it
# beside the next cell instead.
set held_pins {}
set held_terms {}
foreach {name loads} $metal_branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "no net $name"
    }
    set shapes [metal_hold $net]
    set targets {}
    foreach iterm [$net getITerms] {
        set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$load in $loads} {
            lappend targets [$iterm getBBox]
        } else {
            set box [$iterm getBBox]
            dict lappend held_pins $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                {expr {$value / double([$block getDbUnitsPerMicron])}}]
            $iterm disconnect
        }
    }
    if {[llength $targets] != [llength $loads]} {
        flow_fail "branch net $name lacks some of its new loads"
    }

    set best {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {Metal2 Metal3}} {
                continue
            }
            foreach target $targets {
                set distance [expr {max(0, [$box xMin] - [$target xMax], [$target xMin] - [$box xMax])
                                    + max(0, [$box yMin] - [$target yMax], [$target yMin] - [$box yMax])}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $box]
                }
            }
        }
    }
    if {![llength $best]} {
        flow_fail "branch net $name has no held wire on Metal2 or Metal3"
    }
    set box [lindex $best 1]
    set term [odb::dbBTerm_create $net ${name}_held]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    lappend held_terms $term
    puts "metal: branch of $name, $shapes shapes held, [llength $loads] loads joined to its held\
[[$box getTechLayer] getName] wire [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}] um away"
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

# The held wires of a branch net stand on pins that the scratch net no longer holds, so the router
# reports shorts and small areas there that the spliced layout does not have. They are counted
# apart. The verdict is the router's check of the spliced layout in the next step.
set own 0
set input [open $flow(reports)/metal_drc.rpt]
set text [read $input]
close $input
foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets [regexp -all -inline {net:\S+} $entry]
    if {[llength $nets] != 1 || [regexp {inst:|obs:} $entry]
        || ![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
        continue
    }
    set name [string range [lindex $nets 0] 4 end]
    if {![dict exists $held_pins $name]} {
        continue
    }
    foreach box [dict get $held_pins $name] {
        lassign $box px0 py0 px1 py1
        if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
            incr own
            break
        }
    }
}
puts "metal: violations in the scratch layout $violations, $own of them between a branch net and its own old pins"

foreach term $held_terms {
    odb::dbBTerm_destroy $term
}

# Only the routed nets' new wires leave this session. The held shapes are taken off first, since
# some patches are too narrow for a special wire in DEF.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    }
}
write_def $flow(build)/9_metal_routed.def
