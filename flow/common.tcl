# SESSION
proc flow_open {stage} {
    global flow kit env

    set flow(stage) $stage
    set flow(block) $env(FLOW_BLOCK)
    set flow(build) $env(FLOW_BUILD)
    set flow(reports) $flow(build)/reports
    file mkdir $flow(reports)
    source $env(FLOW_KIT)/kit.tcl
    source flow/$flow(block)/setup.tcl
    if {[info exists env(FLOW_HOOKS)] && [file exists $env(FLOW_HOOKS)]} {
        source $env(FLOW_HOOKS)
    }

    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $kit(libs,$corner) {
            read_liberty -corner $corner $library
        }
    }

    set previous [dict get {floorplan 1_synth scan 2_floorplan pdn 3_scan place 4_pdn
        cts 5_place route 6_cts eco 7_route} $stage]
    if {$stage eq "floorplan"} {
        read_lef $kit(tech_lef)
        read_lef $kit(cell_lef)
        foreach lef $kit(macro_lef) {
            read_lef $lef
        }
        read_verilog $flow(build)/$previous.v
        link_design $flow(top)
    } else {
        read_db $flow(build)/$previous.odb
    }

    # Behind the tree the port delays count from the registers' mean clock arrival.
    if {$stage in {route eco}} {
        set ::clock_tree_built 1
    }
    flow_read_constraints $flow(sdc)
    if {$stage in {route eco}} {
        set_propagated_clock [all_clocks]
    }
    flow_set_wire_rc
    set_dont_use $flow(dont_use)
    flow_hook $stage pre
}

proc flow_save {name {netlist 0}} {
    global flow

    flow_hook $flow(stage) post
    write_def $flow(build)/$name.def
    if {$netlist} {
        write_verilog $flow(build)/$name.v
    }
    # The database is the make target, so it is written last.
    write_db $flow(build)/$name.odb
}

proc flow_hook {stage when} {
    if {[info procs ::hook_${stage}_$when] ne ""} {
        ::hook_${stage}_$when
    }
}

proc flow_fail {message} {
    puts "FLOW FAILED: $message"
    exit 1
}

proc flow_report {name command} {
    global flow
    with_output_to_variable text $command
    set file [open $flow(reports)/$flow(stage)_$name.txt w]
    puts $file $text
    close $file
    return $text
}

proc flow_report_timing {} {
    flow_report timing {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
    flow_report hold {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3}
    flow_report slack {report_worst_slack -max -digits 3; report_tns -digits 3; report_worst_slack -min -digits 3; report_tns -min -digits 3}
    flow_report limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
}

proc flow_worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 4}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        flow_fail "no worst $side slack in '$text'"
    }
    return $slack
}

# DECAP CELLS OF THE ANTENNA CURE
# The router's antenna cure fills the gaps beside the diodes that it adds with decap cells, which
# can break M1.b beside wires. Each one is removed and its gap filled with plain fill cells.
proc flow_replace_decaps {} {
    global kit
    set decaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr decaps
        }
    }
    puts "fill: $decaps decap cells replaced by fill cells"
    if {$decaps} {
        filler_placement $kit(fill_cells)
        global_connect
        check_placement
    }
}

# WIRES
proc flow_set_wire_rc {} {
    global kit
    foreach {layer resistance capacitance} $kit(layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $kit(via_r) {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance [lindex $kit(signal_rc) 0] -capacitance [lindex $kit(signal_rc) 1]
    set_wire_rc -clock -resistance [lindex $kit(clock_rc) 0] -capacitance [lindex $kit(clock_rc) 1]
}

# CONSTRAINTS
# Queries fail while the constraints are read, so that a name which matches nothing stops the stage
# instead of leaving a warning in the log.
proc flow_read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_loose_$query
        proc ::$query {args} "flow_strict_query $query \$args"
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_loose_$query ::$query
    }
    if {$failed} {
        flow_fail "constraints: $message"
    }
}

proc flow_strict_query {query words} {
    set found [::flow_loose_$query {*}$words]
    set free [expr {[lsearch -glob $words -q*] >= 0 || [lsearch -glob $words -of*] >= 0
        || [lsearch -glob $words -f*] >= 0 || [lsearch -glob $words -r*] >= 0}]
    if {!$free && [llength $words]} {
        foreach pattern [lindex $words end] {
            if {![llength [::flow_loose_$query -quiet $pattern]]} {
                error "$query $pattern matches nothing"
            }
        }
    }
    return $found
}

proc flow_check_constraints {} {
    set text [flow_report constraints {check_setup -verbose}]
    if {[regexp -line {^Warning: .*} $text line]} {
        flow_fail "constraints: $line"
    }
}

# MACROS
proc flow_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# MEMORY CLOCKS
# A memory's clock-to-output takes most of the cycle, so each memory named in
# flow(memory_advance) gets its clock earlier than the registers that capture its read data, by
# the advance given for its type and never less than the minimum given with it. Its clock pins leave the clock net before the tree is
# built, so that the tree balances the registers alone.
proc flow_detach_memory_clocks {} {
    global flow
    set memories {}
    if {![info exists flow(memory_advance)]} {
        return $memories
    }
    foreach macro [flow_macros] {
        set master [[$macro getMaster] getName]
        if {![dict exists $flow(memory_advance) $master]} {
            continue
        }
        set name [$macro getName]
        set pins [get_pins -of_objects [get_cells $name] -filter is_register_clock]
        if {![llength $pins]} {
            flow_fail "memory $name has no clock pin"
        }

        # Registers that capture the read data, behind at most four levels of logic
        set captures {}
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        for {set depth 0} {$depth < 5 && [llength $outputs]} {incr depth} {
            set next {}
            foreach output $outputs {
                set net [get_nets -quiet -of_objects $output]
                if {![llength $net]} {
                    continue
                }
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $load]
                    set clocks [get_pins -of_objects $cell -filter is_register_clock]
                    if {[llength $clocks]} {
                        foreach clock $clocks {
                            dict set captures [get_full_name $clock] 1
                        }
                    } else {
                        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                    }
                }
            }
            set outputs $next
        }
        if {![dict size $captures]} {
            flow_fail "memory $name drives no register"
        }
        set nets {}
        foreach pin $pins {
            set net [get_full_name [get_nets -of_objects $pin]]
            lappend nets $net
            disconnect_pin $net [get_full_name $pin]
        }
        if {[llength [lsort -unique $nets]] != 1} {
            flow_fail "memory $name has its clock pins on [lsort -unique $nets]"
        }
        lappend memories [list $name [dict get $flow(memory_advance) $master] [lindex $nets 0] \
            [lmap pin $pins {get_full_name $pin}] [dict keys $captures]]
    }
    puts "memory clocks: [llength $memories] memories taken off the clock net"
    return $memories
}

# CLOCK GATES AT MACRO PINS
# A clock gate that drives only a hardened block's clock pin is fixed on the free sites nearest to
# that pin, outside the block's halo, so that the gated net stays a stub and the gate's own clock
# pin joins the tree where the block's pin stood. Sites held by fixed cells are skipped.
proc flow_place_pin_gates {} {
    global flow
    if {![info exists flow(pin_gates)]} {
        return
    }
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    foreach macro [flow_macros] {
        set master [[$macro getMaster] getName]
        if {![dict exists $flow(pin_gates) $master]} {
            continue
        }
        set term [$macro findITerm [dict get $flow(pin_gates) $master]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            flow_fail "[$macro getName] has no connected pin [dict get $flow(pin_gates) $master]"
        }
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL" || [llength [[$term getNet] getITerms]] != 2} {
            flow_fail "the clock pin of [$macro getName] is not driven by a gate of its own"
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] ne $flow(pin_gate_cell)} {
            flow_fail "[$gate getName] at [$macro getName] is not a $flow(pin_gate_cell)"
        }
        lassign [$term getAvgXY] found pin_x pin_y
        if {!$found} {
            flow_fail "no shape for the clock pin of [$macro getName]"
        }
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            set y [$box yMin]
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
            if {[llength $best] && $distance >= [lindex $best 0]} {
                continue
            }
            set clear 1
            foreach other $fixed {
                lassign $other left bottom right top
                if {$x < $right && $left < $x + $width && $y < $top && $bottom < $y + $height} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $distance $x $y [$row getOrient]]
            }
        }
        if {![llength $best]} {
            flow_fail "no free site for [$gate getName]"
        }
        lassign $best distance x y orient
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        lappend fixed [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set dbu [$block getDbUnitsPerMicron]
        puts [format "pin gates: %s at %.2f %.2f, %.2f um from the clock pin of %s" [$gate getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] [$macro getName]]
        incr count
    }
    puts "pin gates: $count placed"
}

# Before the tree, clocks are ideal, and the placer and repair would take every memory read as
# failing. Each memory's clock pins get its advance as an ideal latency instead, in the stage's
# session only, so that the cells are placed for the clocks that the tree will build.
proc flow_set_memory_latency {} {
    global flow
    if {![info exists flow(memory_advance)]} {
        return
    }
    set count 0
    foreach macro [flow_macros] {
        set master [[$macro getMaster] getName]
        if {![dict exists $flow(memory_advance) $master]} {
            continue
        }
        set pins [get_pins -of_objects [get_cells [$macro getName]] -filter is_register_clock]
        set_clock_latency [expr {-[lindex [dict get $flow(memory_advance) $master] 0]}] $pins
        incr count [llength $pins]
    }
    puts "memory clocks: ideal advance on $count clock pins"
}

# Every buffer output of the tree below the memories' old net, other than another memory's, is a
# possible tap. A new buffer at the memory's clock pins is fed from the latest tap whose arrival
# still gives the advance. Where no tap gives it, the tap with the largest advance is taken if that
# reaches the type's minimum. Late arrivals at the slow corner are compared, and the registers'
# early arrival is taken as 0.95 / 1.05 of their late one, the constraints' derates.
proc flow_attach_memory_clocks {memories} {
    global flow
    set early_ratio [expr {0.95 / 1.05}]
    set rows {}
    set index 0
    foreach memory $memories {
        lassign $memory name advances root pins captures
        lassign $advances advance minimum
        sta::find_timing
        set capture_late 1e9
        foreach pin $captures {
            set capture_late [expr {min($capture_late, [get_property [get_pins $pin] arrival_max_rise])}]
        }
        set need [expr {$capture_late * $early_ratio - $advance}]

        # Taps, latest first, on nets with room for one more load under the fanout limit
        set taps {}
        set nets [list $root]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            if {![llength $driver]} {
                set driver [get_ports -quiet -of_objects [get_nets $net]]
            }
            set arrival [get_property $driver arrival_max_rise]
            set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
            if {$arrival < $need && [llength $loads] < $flow(clock_fanout)} {
                lappend taps [list $net $arrival]
            }
            foreach load $loads {
                set cell [get_cells -of_objects $load]
                if {[get_property $cell is_buffer] && ![string match memory_clock_* [get_full_name $cell]]} {
                    set output [get_pins -of_objects $cell -filter "direction == output"]
                    lappend nets [get_full_name [get_nets -of_objects $output]]
                }
            }
        }
        set taps [lsort -real -decreasing -index 1 $taps]

        # Buffer at the clock pins
        set buffer memory_clock_buffer_$index
        set clock_net memory_clock_$index
        incr index
        set iterm [[ord::get_db_block] findITerm [lindex $pins 0]]
        lassign [$iterm getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        make_instance $buffer $flow(memory_clock_buffer)
        place_inst -name $buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        make_net $clock_net
        connect_pin $clock_net $buffer/X
        foreach pin $pins {
            connect_pin $clock_net $pin
        }
        set chosen ""
        set best ""
        foreach tap $taps {
            lassign $tap net tap_arrival
            connect_pin $net $buffer/A
            estimate_parasitics -placement
            sta::find_timing
            set arrival 0
            foreach pin $pins {
                set arrival [expr {max($arrival, [get_property [get_pins $pin] arrival_max_rise])}]
            }
            puts [format "memory clocks: %s from %s, clock %.3f ns, advance %.3f ns" $name $net $arrival \
                [expr {$capture_late * $early_ratio - $arrival}]]
            if {$arrival <= $need} {
                set chosen $net
                break
            }
            if {$best eq "" || $arrival < [lindex $best 1]} {
                set best [list $net $arrival]
            }
            disconnect_pin $net $buffer/A
        }
        if {$chosen eq "" && $best ne ""} {
            lassign $best net arrival
            if {$capture_late * $early_ratio - $arrival >= $minimum} {
                set chosen $net
                connect_pin $net $buffer/A
                estimate_parasitics -placement
                sta::find_timing
            }
        }
        if {$chosen eq ""} {
            flow_fail "memory $name: no tap of the tree gives an advance of $minimum ns"
        }
        lappend rows [format "%-40s %-28s %8.3f %8.3f %8.3f %8.3f" $name $chosen $arrival $capture_late \
            [expr {$capture_late * $early_ratio}] [expr {$capture_late * $early_ratio - $arrival}]]
    }
    set header [format "%-40s %-28s %8s %8s %8s %8s" memory tap clock "regs" "regs" advance]
    set units [format "%-40s %-28s %8s %8s %8s %8s" "" "" late "late" early ns]
    return [join [concat [list $header $units] $rows] \n]
}

proc flow_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    if {$grid < 1} {
        set grid 1
    }
    set macros [flow_macros]
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            flow_fail "macro $name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                flow_fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}

# SUPPLY
proc flow_check_supply {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        flow_fail "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
    }
}

proc flow_check_grid {} {
    global kit
    foreach net [list $kit(power) $kit(ground)] {
        if {[catch {check_power_grid -net $net} message]} {
            flow_fail "grid of $net: $message"
        }
    }
}

# PORT DIODES
# Each input pin gets a diode on its net, placed in the core beside the pin. The abstract of a
# hardened level carries no gate area, so the router of the level above cannot see the antenna
# rule on the wires that it brings to these pins.
proc flow_place_port_diodes {} {
    global kit

    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $kit(diode)]
    set core [$block getCoreArea]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set diode [odb::dbInst_create $block $master port_diode_$added]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
    }
    puts "diodes: $added input pins protected"
    return $added
}

# SCAN CHAINS
# The scan flip-flops are split by height into equal chains, lowest first, and each chain runs
# back and forth along strips of ten rows, so that its wires stay short. The tie cell that held a
# scan output low until now is removed.
proc flow_stitch_chains {} {
    global flow kit

    set block [ord::get_db_block]
    set twins [dict values $kit(scan_twins)]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $twins} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set chains [llength $flow(scan_in)]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set by_height [lsort -integer -index 1 $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set members {}
        foreach flop [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
            lassign $flop x y inst
            set row [expr {$y / $strip}]
            lappend members [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set members [lsort -integer -index 1 $members]
        set members [lsort -integer -index 0 $members]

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
            set driver [$term getInst]
            if {[$term isOutputSignal] && [llength [[$term getNet] getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        $output disconnect
        $output connect $previous
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
        puts "scan: chain $chain has [llength $members] flip-flops"
    }
}
