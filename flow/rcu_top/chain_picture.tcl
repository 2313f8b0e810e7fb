source $env(FLOW_KIT)/kit.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
foreach lef $env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*\]}]]
if {!$chains} {
    error "picture: no scan_in port in $env(LAYOUT_DEF)"
}

proc term_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc port_point {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN TRACE
# A chain is followed from its scan_in port to the next scan data pin, partition scan input or
# scan_out port, searching through buffers and inverters breadth first, since a flip-flop's output
# also feeds its logic and the chain's next pin may sit behind a hold buffer. At a partition the
# trace jumps to the scan output of the same number, and the points drawn start again there, so that
# only the top's own wiring is drawn.
proc next_stop {net chain} {
    global kit
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_out\[$chain\]"} {
                return [list port $port]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
                return [list block $term]
            }
            if {$pin eq $kit(scan_data_pin)} {
                return [list flop $term]
            }
        }
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isOutputSignal] || [$master isBlock] || ![regexp {buf|inv|dly} [$master getName]]} {
                continue
            }
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return {}
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set points [list [port_point $port]]
    set parts {}
    set flops 0
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_stop $net $chain] kind stop
        switch -- $kind {
            port {
                lappend points [port_point $stop]
                lappend parts $points
                return [list $flops $parts]
            }
            block {
                lappend points [term_point $stop]
                lappend parts $points
                regexp {\[(\d+)\]} [[$stop getMTerm] getName] -> index
                set output [[$stop getInst] findITerm "scan_out\[$index\]"]
                set points [list [term_point $output]]
                set net [$output getNet]
            }
            flop {
                lappend points [term_point $stop]
                incr flops
                set net [[[$stop getInst] findITerm Q] getNet]
            }
            default {
                error "picture: chain $chain stops at net [$net getName]"
            }
        }
    }
    error "picture: chain $chain does not end"
}

# CLEAN-UP
# This session writes nothing but the picture. Every instance, row and wire goes, and the partitions
# and memories are drawn as frames on TopMetal2, so that the chains stand out at the scale of the die.
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
    dict set traced $chain [trace_chain $chain]
}
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend outlines [$inst getBBox]
    }
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach port [$net getBTerms] {
            odb::dbBTerm_destroy $port
        }
    }
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

# CHAINS
# Each chain is drawn as bars of 3 um between its points, one layer a chain, so that each takes the
# layer's colour. Bars run along x first, then along y.
set frame [[ord::get_db_tech] findLayer TopMetal2]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && $layer ne $frame} {
        lappend layers $layer
    }
}
if {[llength $layers] < $chains} {
    error "picture: [llength $layers] layers for $chains chains"
}
set half [expr {round(1.5 * $dbu)}]
dict for {chain result} $traced {
    lassign $result flops parts
    set layer [lindex $layers $chain]
    foreach points $parts {
        for {set index 1} {$index < [llength $points]} {incr index} {
            lassign [lindex $points [expr {$index - 1}]] x0 y0
            lassign [lindex $points $index] x1 y1
            odb::dbObstruction_create $block $layer [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]
            odb::dbObstruction_create $block $layer [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}]
        }
    }
    puts "picture: chain $chain drawn on [$layer getName], $flops top flip-flops"
}

set width [expr {4 * $dbu}]
foreach box $outlines {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbObstruction_create $block $frame $x0 $y0 $x1 [expr {$y0 + $width}]
    odb::dbObstruction_create $block $frame $x0 [expr {$y1 - $width}] $x1 $y1
    odb::dbObstruction_create $block $frame $x0 $y0 [expr {$x0 + $width}] $y1
    odb::dbObstruction_create $block $frame [expr {$x1 - $width}] $y0 $x1 $y1
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
foreach layer [lrange $layers 0 [expr {$chains - 1}]] {
    gui::set_display_controls "Layers/[$layer getName]" visible true
}
save_image -resolution $env(LAYOUT_RESOLUTION) $env(LAYOUT_PNG)
