# CHAINS BY CLOCK
# The top has registers on two clocks, and a chain must shift on one of them. This stitcher
# replaces the common one for the top: it sorts the scan flip-flops by the clock port that reaches
# them and shares each clock's flip-flops out over the chains that flow(scan_clocks) gives it. A
# chain that passes a partition first continues from the partition's scan output with a segment
# of the top's flip-flops, so that the chains of one clock come out equal in length.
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

    # Timing-driven placement moves many flip-flops by hundreds of microns from the places for
    # wire length alone, so it runs here first, while every scan input still reads its own
    # flip-flop, and the stitch follows its places.
    global_placement -timing_driven -skip_initial_place -density $flow(place_density)

    set block [ord::get_db_block]
    set twins [dict values $kit(scan_twins)]
    set chains [llength $flow(scan_in)]
    if {[llength $flow(scan_out)] != $chains || [llength $flow(scan_clocks)] != $chains
        || [llength $flow(scan_block_flops)] != $chains} {
        flow_fail "flow(scan_in), flow(scan_out), flow(scan_clocks) and flow(scan_block_flops) differ in length"
    }

    # FLIP-FLOPS BY CLOCK
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} {
            continue
        }
        set clock [flow_clock_port [$inst findITerm CLK]]
        if {$clock ni $flow(scan_clocks)} {
            flow_fail "scan flip-flop [$inst getName] is clocked by '$clock', which has no chain"
        }
        lassign [flow_pin_point [$inst findITerm $kit(scan_data_pin)]] x y
        dict lappend by_clock $clock [list $x $y $inst]
    }

    # CHAIN ENDS
    # A chain through a partition is wired in the netlist from its scan input to the partition and
    # on to its scan output. Its segment starts on the net that the partition's scan output drives.
    # The placement for timing may have put repeaters on the way to the port, and they go once the
    # port moves to the segment's end.
    for {set chain 0} {$chain < $chains} {incr chain} {
        set output [$block findBTerm [lindex $flow(scan_out) $chain]]
        set net [$output getNet]
        set partition ""
        set repeaters($chain) {}
        while {$partition eq ""} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver $term
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                set partition $driver
                break
            }
            set inputs [lmap term [$inst getITerms] {
                if {![$term isInputSignal]} continue
                set term
            }]
            if {[llength $inputs] != 1} {
                break
            }
            lappend repeaters($chain) $inst
            set net [[lindex $inputs 0] getNet]
        }
        if {$partition ne ""} {
            set start($chain) $net
            set start_point($chain) [flow_pin_point $partition]
            set owner($chain) [[$partition getInst] getName]
        } else {
            set input [$block findBTerm [lindex $flow(scan_in) $chain]]
            set start($chain) [$input getNet]
            set start_point($chain) [lrange [$input getFirstPinLocation] 1 2]
            set owner($chain) ""
        }
        set end_point($chain) [lrange [$output getFirstPinLocation] 1 2]
        if {($owner($chain) ne "") != ([lindex $flow(scan_block_flops) $chain] > 0)} {
            flow_fail "chain $chain: flow(scan_block_flops) does not match the netlist"
        }
    }

    # LENGTHS
    # Every chain of a clock holds the same number of flip-flops, partition part included, or one
    # more, and the first chains in order take the extra ones.
    foreach clock [lsort -unique $flow(scan_clocks)] {
        set members [lsearch -all -exact $flow(scan_clocks) $clock]
        set total [llength [dict get $by_clock $clock]]
        foreach chain $members {
            incr total [lindex $flow(scan_block_flops) $chain]
        }
        set even [expr {$total / [llength $members]}]
        set extra [expr {$total % [llength $members]}]
        set index 0
        foreach chain $members {
            set size($chain) [expr {$even + ($index < $extra) - [lindex $flow(scan_block_flops) $chain]}]
            if {$size($chain) < 1} {
                flow_fail "chain $chain: its partition part is longer than the chains of $clock"
            }
            incr index
        }
        puts "scan balance: $total flip-flops on $clock, [llength $members] chain(s) of $even[expr {$extra ? " or [expr {$even + 1}]" : ""}]"
    }

    # SEGMENTS
    # The hub lies between the partitions, and a segment takes flip-flops only on its partition's
    # side of it. The scan ports are on the south edge. On each side the lower partition's
    # segments take the lowest flip-flops and the upper partition's the next ones up, and the
    # segments of one partition share their band in columns, the first chain nearest the
    # partition. The chains without a partition take the rest of their clock, split by x.
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    foreach clock [lsort -unique $flow(scan_clocks)] {
        set members [lsearch -all -exact $flow(scan_clocks) $clock]
        set rest [lsort -integer -index 1 [dict get $by_clock $clock]]

        # A chain without a partition starts and ends at the south edge, while most of its
        # flip-flops lie far up the hub or in the north strip. It takes the few flip-flops nearest
        # each of its ports, so that the long hops run between its own flip-flops and no port net
        # crosses the die, where the hand-off views read a port 65 to 169 ps kinder than sign-off.
        foreach chain $members {
            set head($chain) {}
            set tail($chain) {}
            if {$owner($chain) ne ""} {
                continue
            }
            foreach side {head tail} point [list $start_point($chain) $end_point($chain)] {
                set near [lsort -integer -index 0 [lmap flop $rest {
                    list [flow_distance $point [lrange $flop 0 1]] $flop
                }]]
                set picked [lmap entry [lrange $near 0 [expr {$flow(scan_port_flops) - 1}]] {lindex $entry 1}]
                set rest [lmap flop $rest {
                    if {$flop in $picked} continue
                    set flop
                }]
                if {$side eq "head"} {
                    set head($chain) $picked
                } else {
                    set tail($chain) [lreverse $picked]
                }
            }
        }
        foreach side {west east} {
            set partitions {}
            foreach chain $members {
                lassign $start_point($chain) x y
                if {$owner($chain) ne "" && ($x < $middle) == ($side eq "west")} {
                    dict lappend partitions $owner($chain) $chain
                }
            }
            set order [lmap name [dict keys $partitions] {
                list $name [lindex $start_point([lindex [dict get $partitions $name] 0]) 1]
            }]
            foreach entry [lsort -integer -index 1 $order] {
                set segments [dict get $partitions [lindex $entry 0]]
                set needed 0
                foreach chain $segments {
                    incr needed $size($chain)
                }
                set band {}
                set kept {}
                foreach flop $rest {
                    if {[llength $band] < $needed && ([lindex $flop 0] < $middle) == ($side eq "west")} {
                        lappend band $flop
                    } else {
                        lappend kept $flop
                    }
                }
                set rest $kept
                if {[llength $band] < $needed} {
                    flow_fail "[lindex $entry 0]: $needed flip-flops on $clock wanted on its side, [llength $band] found"
                }
                set edge [lindex $start_point([lindex $segments 0]) 0]
                set band [lsort -integer -index 0 [lmap flop $band {
                    list [expr {abs([lindex $flop 0] - $edge)}] $flop
                }]]
                set taken 0
                foreach chain $segments {
                    set group($chain) [lmap entry [lrange $band $taken [expr {$taken + $size($chain) - 1}]] {
                        lindex $entry 1
                    }]
                    incr taken $size($chain)
                }
            }
        }
        set rest [lsort -integer -index 0 $rest]
        set taken 0
        foreach chain $members {
            if {$owner($chain) eq ""} {
                set main [expr {$size($chain) - [llength $head($chain)] - [llength $tail($chain)]}]
                set group($chain) [lrange $rest $taken [expr {$taken + $main - 1}]]
                incr taken $main
            }
        }
        if {$taken != [llength $rest]} {
            flow_fail "[expr {[llength $rest] - $taken}] flip-flops on $clock are left without a chain"
        }
    }

    # ORDER AND STITCH
    # Each chain runs back and forth along strips of five rows, visited from the chain's start
    # towards its scan output, downwards where the output lies lower, and the first strip begins
    # on the side of the start. The strips lie between the lines on which the hub's wires are
    # counted against its tracks (one every five rows, from halfway up the core's third row), so
    # the hops inside a strip stay off those lines. Strips of six rows from the die's edge gave 2.5%
    # less stitch wire, but the busiest line of the routed hub then needed 70.1% of its tracks, over
    # the 70% limit, against 66.4% with these.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set strip [expr {5 * $row_height}]
    set strip_base [expr {[[$block getCoreArea] yMin] + 5 * $row_height / 2}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set clock [lindex $flow(scan_clocks) $chain]
        lassign $start_point($chain) start_x start_y
        set downwards [expr {[lindex $end_point($chain) 1] < $start_y}]
        set xs [lmap flop $group($chain) {lindex $flop 0}]
        set from_west [expr {abs($start_x - [tcl::mathfunc::min {*}$xs]) <= abs($start_x - [tcl::mathfunc::max {*}$xs])}]
        set steps [lmap flop $group($chain) {
            set height [expr {[lindex $flop 1] - $strip_base}]
            expr {$downwards ? -$height / $strip : $height / $strip}
        }]
        set first [tcl::mathfunc::min {*}$steps]
        set members {}
        foreach flop $group($chain) step $steps {
            lassign $flop x y inst
            set forward [expr {(($step - $first) % 2 == 0) == $from_west}]
            lappend members [list $step [expr {$forward ? $x : -$x}] $inst]
        }
        set members [lsort -integer -index 1 $members]
        set members [lsort -integer -index 0 $members]
        set members [concat [lmap flop $head($chain) {list 0 0 [lindex $flop 2]}] $members \
            [lmap flop $tail($chain) {list 0 0 [lindex $flop 2]}]]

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

        # A chain without a partition whose first or last flip-flop lies far from its port gets a
        # repeater on that hop, beside the port on the way in and beside the flip-flop on the way
        # out. A weak port buffer driving chain 10's 1.6 mm first hop left the hand-off views 61 ps
        # kinder than sign-off in hold at scan_in[10], because the two extractions differ on that
        # wire.
        set reach [expr {$flow(scan_port_reach) * [$block getDbUnitsPerMicron]}]
        set previous $start($chain)
        set point $start_point($chain)
        set first [[lindex $members 0 2] findITerm $kit(scan_data_pin)]
        if {$owner($chain) eq "" && [flow_distance $point [flow_pin_point $first]] > $reach} {
            set previous [flow_scan_repeater $chain in $previous $point]
        }
        set wire 0
        set longest 0
        foreach member $members {
            set inst [lindex $member 2]
            set data [$inst findITerm $kit(scan_data_pin)]
            $data disconnect
            $data connect $previous
            set hop [flow_distance $point [flow_pin_point $data]]
            incr wire $hop
            set longest [expr {max($longest, $hop)}]
            set previous [[$inst findITerm Q] getNet]
            set point [flow_pin_point [$inst findITerm Q]]
        }
        set hop [flow_distance $point $end_point($chain)]
        incr wire $hop
        set longest [expr {max($longest, $hop)}]
        if {$owner($chain) eq "" && $hop > $reach} {
            set previous [flow_scan_repeater $chain out $previous $point]
        }

        set output [$block findBTerm [lindex $flow(scan_out) $chain]]
        set loose [list [$output getNet]]
        if {$owner($chain) eq ""} {
            foreach term [[$output getNet] getITerms] {
                if {[$term isOutputSignal] && [llength [[$term getNet] getITerms]] == 1} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
        }
        $output disconnect
        $output connect $previous
        foreach repeater $repeaters($chain) {
            foreach term [$repeater getITerms] {
                if {[$term getNet] ne "NULL"} {
                    lappend loose [$term getNet]
                }
            }
            odb::dbInst_destroy $repeater
        }
        foreach net [lsort -unique $loose] {
            if {$net ne $start($chain) && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        # The hand-over net would keep the port's name, which the netlist writer then changes while
        # the parasitics keep it, and a timer that reads both puts the wires on the port's net.
        if {$owner($chain) ne "" && [$start($chain) getName] ne "scan_handover_$chain"
            && ![$start($chain) rename scan_handover_$chain]} {
            flow_fail "chain $chain: the net from [$start($chain) getName] cannot be renamed"
        }
        puts "scan: chain $chain on $clock has [llength $members] flip-flops"
        set dbu [$block getDbUnitsPerMicron]
        puts [format "scan wire of chain %d: %.1f um, longest hop %.1f um" $chain \
            [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
    }
}

proc flow_scan_repeater {chain side net point} {
    global flow

    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $flow(scan_repeater)]
    set name scan_repeater_${chain}_$side
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block scan_hop_${chain}_$side]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    # Timing repair would size the repeater down again, since the hop has slack to spare.
    $inst setDoNotTouch 1
    puts "scan repeater: $name ([$master getName]) drives the [expr {$side eq "in" ? "first" : "last"}] hop of chain $chain"
    return $output
}

proc flow_pin_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc flow_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
