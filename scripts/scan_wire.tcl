# Stitch wire of every scan chain on a placed database (SCAN_DB), for run records. Each chain is
# traced from its scan input port over buffers and inverters to scan data pins, through a
# partition from its scan input pin to the scan output of the same index, and on to its scan
# output port. A hop is the Manhattan distance from a driving pin to the next pin of the chain.
read_db $env(SCAN_DB)
source $env(FLOW_KIT)/kit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_point {term} {
    return [lrange [$term getFirstPinLocation] 1 2]
}

proc pin_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# HUB CUTS
# The same cuts as the hub count: every 5 rows from the core's bottom edge to the top of the
# north partitions.
set rows_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rcu_gemv"} {
        set rows_top [expr {max($rows_top, [[$inst getBBox] yMax])}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cuts {}
for {set y [expr {[[$block getCoreArea] yMin] + 2.5 * $row_height}]} {$y < $rows_top} {set y [expr {$y + 5 * $row_height}]} {
    lappend cuts [expr {round($y)}]
}
foreach cut $cuts {
    set crossing($cut) 0
}

# CHAINS
set ports [lsort -integer -index 0 [lmap term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} continue
    list $index $term
}]]
set all_wire 0
foreach entry $ports {
    lassign $entry chain term
    set net [$term getNet]
    set point [port_point $term]
    set wire 0
    set longest 0
    set flops 0
    set ended 0
    while {!$ended} {
        set next ""
        set port ""
        set front [list $net]
        while {[llength $front] && $next eq "" && $port eq ""} {
            set net [lindex $front 0]
            set front [lrange $front 1 end]
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set pin [[$sink getMTerm] getName]
                set master [[$sink getInst] getMaster]
                if {$pin eq $kit(scan_data_pin) || ([$master isBlock] && [string match scan_in* $pin])} {
                    set next $sink
                    break
                }
                if {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
                    foreach output [[$sink getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend front [$output getNet]
                        }
                    }
                }
            }
            foreach output [$net getBTerms] {
                if {[string match scan_out* [$output getName]]} {
                    set port $output
                }
            }
        }
        if {$next ne ""} {
            set target [pin_point $next]
        } elseif {$port ne ""} {
            set target [port_point $port]
            set ended 1
        } else {
            puts "scan wire: chain $chain ends on net [$net getName] without a scan output"
            exit 1
        }
        set hop [expr {abs([lindex $target 0] - [lindex $point 0]) + abs([lindex $target 1] - [lindex $point 1])}]
        incr wire $hop
        set longest [expr {max($longest, $hop)}]
        foreach cut $cuts {
            if {min([lindex $target 1], [lindex $point 1]) < $cut && $cut < max([lindex $target 1], [lindex $point 1])} {
                incr crossing($cut)
            }
        }
        if {$ended} {
            break
        }
        set inst [$next getInst]
        if {[[$inst getMaster] isBlock]} {
            set output [$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
        } else {
            set output [$inst findITerm Q]
            incr flops
        }
        set net [$output getNet]
        set point [pin_point $output]
        if {$flops > 20000} {
            puts "scan wire: chain $chain does not end"
            exit 1
        }
    }
    incr all_wire $wire
    puts [format "scan wire: chain %2d, %5d top flip-flops, %9.1f um, longest hop %7.1f um" $chain $flops \
        [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
}
puts [format "scan wire: all chains %.1f um" [expr {double($all_wire) / $dbu}]]

# CROSSINGS
set worst [lindex $cuts 0]
foreach cut $cuts {
    if {$crossing($cut) > $crossing($worst)} {
        set worst $cut
    }
}
puts [format "scan wire: most hops across one hub cut %d, at y %.2f um" $crossing($worst) [expr {double($worst) / $dbu}]]
foreach cut $cuts {
    puts [format "scan wire: cut %8.2f um, %3d hops" [expr {double($cut) / $dbu}] $crossing($cut)]
}
