# Wires against vertical tracks at every horizontal cut of the top's hub, on a placed database.
#   CUTS_DB      the database (read_db)
#   CUTS_OUT     the report to write
#   CUTS_LIMIT   the largest share of a cut's tracks that its nets may need (default 0.70)
# A net counts at a cut when its pins lie on both sides of it and its pins' box reaches the hub.
# Tracks are the free width on each vertical signal layer over its pitch, less what the router keeps
# in reserve (flow(route_adjustment) in the top's settings), and less the memories, the supply
# straps and every routing obstruction.

read_db $env(CUTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[info exists env(CUTS_LIMIT)] ? $env(CUTS_LIMIT) : 0.70}]

# ROUTER RESERVE
set reserve [dict create]
set settings [open flow/rcu_top/setup.tcl]
set text [read $settings]
close $settings
if {![regexp {set flow\(route_adjustment\) \{([^\}]*)\}} $text -> adjustments]} {
    puts stderr "hub_cuts: no flow(route_adjustment) in flow/rcu_top/setup.tcl"
    exit 1
}
set layer_names [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
foreach {range value} $adjustments {
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    foreach name [lrange $layer_names [lsearch $layer_names $first] [lsearch $layer_names $last]] {
        dict set reserve $name $value
    }
}

# HUB
# The hub lies between the pin edges of the west and east partitions.
set west_edges {}
set east_edges {}
set rows_top 0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "rcu_gemv"} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$middle < [[$block getDieArea] xMax] / 2} {
            lappend west_edges [$box xMax]
        } else {
            lappend east_edges [$box xMin]
        }
        set rows_top [expr {max($rows_top, [$box yMax])}]
    } else {
        lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $west_edges] != 2 || [llength $east_edges] != 2 || [llength $memories] != 4} {
    puts stderr "hub_cuts: expected two partitions on each side of the hub and four memories"
    exit 1
}
set hub_left [tcl::mathfunc::max {*}$west_edges]
set hub_right [tcl::mathfunc::min {*}$east_edges]
set core [$block getCoreArea]

# VERTICAL LAYERS
# A memory blocks Metal1 to Metal4. Supply straps block the layer that they are drawn on.
set vertical {}
# Where a layer's width and spacing exceed its track pitch (TopMetal1: 1.64 + 1.64 um on 2.28 um
# tracks), only every second track can carry a wire.
foreach name {Metal2 Metal4 TopMetal1} {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    set pitch [expr {$pitch * int(ceil(double([$layer getWidth] + [$layer getSpacing]) / $pitch))}]
    dict set vertical $name [list $pitch [expr {[dict exists $reserve $name] ? [dict get $reserve $name] : 0.0}]]
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set name [[$wire getTechLayer] getName]
            if {[dict exists $vertical $name] && [$wire getDY] > [$wire getDX]} {
                lappend straps [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

# Routing obstructions block the layer that they are drawn on. A narrow one, such as a spare
# output pin's, still takes every track whose wire could not pass it at the layer's spacing, so
# each is widened by half a wire and one spacing on both sides.
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $vertical [$layer getName]]} {
        continue
    }
    set name [$layer getName]
    set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    lappend straps [list $name [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    dict incr obstructions $name
}

proc free_width {layer y hub_left hub_right memories straps} {
    set blocked {}
    if {$layer ne "TopMetal1"} {
        foreach box $memories {
            lassign $box x0 y0 x1 y1
            if {$y0 < $y && $y < $y1} {
                lappend blocked [list $x0 $x1]
            }
        }
    }
    foreach strap $straps {
        lassign $strap name x0 y0 x1 y1
        if {$name eq $layer && $y0 < $y && $y < $y1} {
            lappend blocked [list $x0 $x1]
        }
    }
    set free 0
    set at $hub_left
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $hub_left)}]
        set x1 [expr {min($x1, $hub_right)}]
        if {$x1 <= $at} {
            continue
        }
        if {$x0 > $at} {
            incr free [expr {$x0 - $at}]
        }
        set at [expr {max($at, $x1)}]
    }
    if {$hub_right > $at} {
        incr free [expr {$hub_right - $at}]
    }
    return $free
}

# NET SPANS
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $ys] < 2} {
        continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    if {$x1 < $hub_left || $x0 > $hub_right} {
        continue
    }
    lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# HUB UTILIZATION
# Cells whose centre lies between the partitions' pin edges, over that strip of the core less the
# memories and their 5 um halos. Reported only: the top has no utilization target.
set hub_cells 0.0
set hub_free [expr {double($hub_right - $hub_left) * ([$core yMax] - [$core yMin])}]
foreach box $memories {
    lassign $box x0 y0 x1 y1
    set hub_free [expr {$hub_free - double($x1 - $x0 + 10 * $dbu) * ($y1 - $y0 + 10 * $dbu)}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    if {$x > $hub_left && $x < $hub_right} {
        set hub_cells [expr {$hub_cells + double([$master getWidth]) * [$master getHeight]}]
    }
}

# CUTS
# One cut every 5 rows, from the core's bottom edge to the top of the north partitions.
set step [expr {5 * 3.78 * $dbu}]
set report [open $env(CUTS_OUT) w]
puts $report [format "hub from %.2f to %.2f um, %d nets reach it, limit %.0f%% of the tracks" \
    [expr {double($hub_left) / $dbu}] [expr {double($hub_right) / $dbu}] [llength $spans] [expr {100 * $limit}]]
puts $report "routing obstructions on the vertical layers: [expr {[dict size $obstructions] ? $obstructions : "none"}]"
puts $report [format "cells in the hub %.0f um2, %.1f%% of its free area of %.0f um2" \
    [expr {$hub_cells / $dbu / $dbu}] [expr {100 * $hub_cells / $hub_free}] [expr {$hub_free / $dbu / $dbu}]]
puts $report [format "%10s %8s %8s %8s %8s %8s %7s  %s" y_um nets Metal2 Metal4 TopMetal1 tracks share memory]
set worst 0.0
set worst_line ""
for {set y [expr {[$core yMin] + $step / 2}]} {$y < $rows_top} {set y [expr {$y + $step}]} {
    set y [expr {round($y)}]
    set nets 0
    foreach span $spans {
        if {[lindex $span 0] < $y && $y < [lindex $span 1]} {
            incr nets
        }
    }
    set total 0.0
    set counts {}
    dict for {name figures} $vertical {
        lassign $figures pitch adjustment
        set tracks [expr {double([free_width $name $y $hub_left $hub_right $memories $straps]) / $pitch}]
        lappend counts [format %.0f $tracks]
        set total [expr {$total + $tracks * (1.0 - $adjustment)}]
    }
    set through [expr {[lsearch -exact [lmap box $memories {expr {[lindex $box 1] < $y && $y < [lindex $box 3]}}] 1] >= 0}]
    set share [expr {$nets / $total}]
    set line [format "%10.2f %8d %8s %8s %8s %8.0f %6.1f%%  %s" [expr {double($y) / $dbu}] $nets {*}$counts $total \
        [expr {100 * $share}] [expr {$through ? "through a pair" : ""}]]
    puts $report $line
    if {$share > $worst} {
        set worst $share
        set worst_line $line
    }
}
puts $report "worst: $worst_line"
close $report
puts "hub_cuts: worst cut needs [format %.1f [expr {100 * $worst}]]% of its tracks (limit [format %.0f [expr {100 * $limit}]]%)"
if {$worst > $limit} {
    puts stderr "hub_cuts: FAIL, a cut needs more than [format %.0f [expr {100 * $limit}]]% of its tracks"
    exit 1
}
