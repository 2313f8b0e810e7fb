# CHAINS BY CLOCK
# The top has registers on two clocks, and a chain must shift on one of them. This stitcher
# replaces the common one for the top: it sorts the scan flip-flops by the clock port that reaches
# them, then stitches each clock's flip-flops into the chains that flow(scan_clocks) gives it, in
# the same strips by location.
proc flow_clock_port {term} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set term [$driver findITerm CLK]
        if {$term eq "NULL"} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    set term $input
                    break
                }
            }
        }
    }
    return ""
}

# A synchronizer's first stage must feed only its second stage, so it never ends a chain, where
# it would also drive the scan output. It is a flip-flop whose data comes from a port, a tie cell
# or a flip-flop of another clock.
proc flow_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set driver [$term getInst]
        set inputs 0
        foreach input [$driver getITerms] {
            incr inputs [$input isInputSignal]
        }
        if {!$inputs} {
            return 1
        }
        set driver_clock [$driver findITerm CLK]
        if {$driver_clock ne "NULL" && [flow_clock_port $driver_clock] ne $clock} {
            return 1
        }
    }
    return 0
}

proc flow_stitch_chains {} {
    global flow kit

    set block [ord::get_db_block]
    set twins [dict values $kit(scan_twins)]
    set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} {
            continue
        }
        set clock [flow_clock_port [$inst findITerm CLK]]
        if {$clock ni $flow(scan_clocks)} {
            flow_fail "scan flip-flop [$inst getName] is clocked by '$clock', which has no chain"
        }
        lassign [$inst getLocation] x y
        dict lappend by_clock $clock [list $x $y $inst]
    }

    foreach clock [lsort -unique $flow(scan_clocks)] {
        set chains [lsearch -all -exact $flow(scan_clocks) $clock]
        set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
        set length [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
        set part 0
        foreach chain $chains {
            set members {}
            foreach flop [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
                lassign $flop x y inst
                set row [expr {$y / $strip}]
                lappend members [list $row [expr {$row % 2 ? -$x : $x}] $inst]
            }
            set members [lsort -integer -index 1 $members]
            set members [lsort -integer -index 0 $members]
            set last [expr {[llength $members] - 1}]
            for {set index $last} {$index >= 0} {incr index -1} {
                if {![flow_first_stage [lindex $members $index 2] $clock]} {
                    break
                }
            }
            if {$index < 0} {
                flow_fail "chain $chain has no flip-flop that may end it"
            }
            set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

            set previous [[$block findBTerm [lindex $flow(scan_in) $chain]] getNet]
            foreach member $members {
                set inst [lindex $member 2]
                set data [$inst findITerm $kit(scan_data_pin)]
                $data disconnect
                $data connect $previous
                set previous [[$inst findITerm Q] getNet]
            }

            set output [$block findBTerm [lindex $flow(scan_out) $chain]]
            set old [$output getNet]
            foreach term [$old getITerms] {
                if {[$term isOutputSignal] && [llength [[$term getNet] getITerms]] == 1} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            $output disconnect
            $output connect $previous
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
            puts "scan: chain $chain on $clock has [llength $members] flip-flops"
            incr part
        }
    }
}
