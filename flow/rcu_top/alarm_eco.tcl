source flow/common.tcl
source flow/corner_spef.tcl

# SESSION
set flow(stage) alarm
set flow(block) rcu_top
set flow(build) $env(ECO_DIR)
set flow(reports) $flow(build)/reports
file mkdir $flow(reports)
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach library $kit(libs,$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $env(ECO_START_DB)
set ::clock_tree_built 1
flow_read_constraints $flow(sdc)
set_propagated_clock [all_clocks]
flow_set_wire_rc
set_dont_use $flow(dont_use)

set block [ord::get_db_block]

# REGISTERS AND NETS
proc eco_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "no register $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

set alarm_flop [eco_register {u_config.alarm$_DFFE_PP0P_}]
set bad_flop [eco_register {u_decoder.bad$_DFFE_PP_}]
set state_flops [list [eco_register {u_decoder.state[0]$_DFFE_PP0P_}] [eco_register {u_decoder.state[1]$_DFFE_PP0P_}]]
set job_flops [list [eco_register {u_encoder.job[0][17]$_DFFE_PP_}] [eco_register {u_encoder.job[1][17]$_DFFE_PP_}]]

set bad [eco_pin_net $bad_flop Q]
set states [lmap flop $state_flops {eco_pin_net $flop Q}]
set alarm [eco_pin_net $alarm_flop Q]
set alarm_old_next [eco_pin_net $alarm_flop D]
puts "eco: bad [$bad getName], state [lmap net $states {$net getName}], alarm [$alarm getName], alarm D [$alarm_old_next getName]"

# STATUS TERM
# The step's status bit 17 reaches both job[*][17] registers through one nor2b gate that takes the
# inverted alarm on A and the good-step decode on B_N. It is the gate in the fan-in of both
# registers whose A is driven by an inverter of the alarm register's output.
set fanins {}
foreach flop $job_flops {
    lappend fanins [lmap cell [get_fanin -to [get_pins "[$flop getName]/D"] -flat -only_cells] {get_full_name $cell}]
}
set common {}
foreach name [lindex $fanins 0] {
    if {$name in [lindex $fanins 1]} {
        lappend common $name
    }
}
set terms {}
foreach name $common {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_nor2b_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [eco_pin_net $inst A]
    foreach iterm [$input getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[$driver getMaster] getName]]
            && [[$driver findITerm A] getNet] eq $alarm} {
            lappend terms $inst
        }
    }
}
if {[llength $terms] != 1} {
    flow_fail "[llength $terms] status terms found in the fan-in of both job\[*\]\[17\] registers, not 1"
}
set status_gate [lindex $terms 0]
set status [eco_pin_net $status_gate Y]
set status_loads {}
foreach iterm [$status getITerms] {
    if {[$iterm isInputSignal]} {
        lappend status_loads $iterm
    }
}
if {[llength $status_loads] != 1} {
    flow_fail "status term [$status_gate getName] has [llength $status_loads] loads, not 1"
}
set status_load [lindex $status_loads 0]
puts "eco: status term [$status_gate getName] on [$status getName], load [[$status_load getInst] getName]/[[$status_load getMTerm] getName]"

# START LAYOUT
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    dict set start_wires [$net getName] [expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire getLength]]}]
}

# FREE SITES
# A new cell replaces a run of abutting fill cells in one row, nearest to its target, and a run
# that it fills exactly is preferred, so that no new fill cell is needed.
proc eco_fill_run {target_x target_y width} {
    global kit
    set block [ord::get_db_block]
    set reach [expr {40 * [$block getDbUnitsPerMicron]}]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $kit(fill_cells)} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $target_x) < $reach && abs($y - $target_y) < $reach} {
            dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
        }
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set best {}
    dict for {y fills} $rows {
        set fills [lsort -integer -index 0 $fills]
        for {set first 0} {$first < [llength $fills]} {incr first} {
            set start [lindex $fills $first 0]
            set end $start
            set run {}
            for {set next $first} {$next < [llength $fills]} {incr next} {
                lassign [lindex $fills $next] x fill_width inst
                if {$x != $end} {
                    break
                }
                lappend run $inst
                set end [expr {$x + $fill_width}]
                if {$end - $start >= $width} {
                    break
                }
            }
            if {$end - $start < $width} {
                continue
            }
            set left [expr {($end - $start - $width) / $site_width}]
            set refills [expr {($left & 1) + (($left >> 1) & 1) + (($left >> 2) & 1) + ($left >> 3)}]
            set distance [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
            set cost [expr {$distance + $refills * 10 * [$block getDbUnitsPerMicron]}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $start $y [[lindex $run 0] getOrient] $run]
            }
        }
    }
    if {$best eq {}} {
        flow_fail "no free run of [expr {$width / $site_width}] sites within 40 um of ($target_x, $target_y)"
    }
    return [lrange $best 1 end]
}

set removed_fills {}
proc eco_place {name master_name target_x target_y} {
    global removed_fills
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [eco_fill_run $target_x $target_y [$master getWidth]] x y orient run
    foreach fill $run {
        lappend removed_fills [$fill getName]
        odb::dbInst_destroy $fill
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: $name ($master_name) at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um in place of [llength $run] fill cells"
    return $inst
}

proc eco_center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# NEW CELLS
# The bad-command decode sits beside the decoder, whose registers drive all three of its inputs,
# so that only its output crosses to the alarm register.
global_route -start_incremental

set command_gate [eco_place eco_bad_command sg13g2_o21ai_1 {*}[eco_center [list $bad_flop {*}$state_flops]]]
set alarm_gate [eco_place eco_alarm_set sg13g2_nand2b_1 {*}[eco_center [list $alarm_flop]]]
set status_or [eco_place eco_alarm_status sg13g2_or2_1 {*}[eco_center [list [$status_load getInst]]]]

# u_decoder.state[1] already drives the fanout limit of 8, so the decode and the scan input that
# follows that register in its chain share a buffer.
set scan_loads {}
foreach iterm [[lindex $states 1] getITerms] {
    if {[[$iterm getMTerm] getName] eq $kit(scan_data_pin)} {
        lappend scan_loads $iterm
    }
}
if {[llength $scan_loads] != 1} {
    flow_fail "[[lindex $states 1] getName] has [llength $scan_loads] scan loads, not 1"
}
set scan_load [lindex $scan_loads 0]
set state_buffer [eco_place eco_state_buffer sg13g2_buf_1 {*}[eco_center [list $command_gate [$scan_load getInst]]]]

# CONNECTIONS
# eco_bad_command gives !(bad & state != TAKE_HEADER), and eco_alarm_set ORs its complement into
# the alarm register's next value, so that a held bad header sets the alarm one edge later.
set not_bad_command [odb::dbNet_create $block eco_not_bad_command]
set alarm_next [odb::dbNet_create $block eco_alarm_next]
set status_alarm [odb::dbNet_create $block eco_status_alarm]
set state_copy [odb::dbNet_create $block eco_state_copy]

$scan_load disconnect
[$state_buffer findITerm A] connect [lindex $states 1]
[$state_buffer findITerm X] connect $state_copy
$scan_load connect $state_copy

[$command_gate findITerm A1] connect [lindex $states 0]
[$command_gate findITerm A2] connect $state_copy
[$command_gate findITerm B1] connect $bad
[$command_gate findITerm Y] connect $not_bad_command

set alarm_d [$alarm_flop findITerm D]
$alarm_d disconnect
[$alarm_gate findITerm A_N] connect $alarm_old_next
[$alarm_gate findITerm B] connect $not_bad_command
[$alarm_gate findITerm Y] connect $alarm_next
$alarm_d connect $alarm_next

# A bad header also sets status bit 17 of its error report.
$status_load disconnect
[$status_or findITerm A] connect $status
[$status_or findITerm B] connect $bad
[$status_or findITerm X] connect $status_alarm
$status_load connect $status_alarm

# NO BUFFER ON BAD
# The branch of u_decoder.bad to eco_alarm_status adds about 115 um of wire and doubles the
# register's load to about 50 fF. On extracted wires its slew at the slow corner rises from 0.16 to
# 0.28 ns, the worst setup path from it keeps 2.27 of its 2.44 ns, and its hold paths only gain
# delay. A buffer would win back less than 0.2 ns that no path needs, so the net has none, and the
# checks after routing fail if that stops being true.

# WIRES OF THE TOUCHED NETS
# Every net with a new pin loses its wires, so that the router draws it whole.
set touched [list $bad {*}$states $alarm_old_next $status $not_bad_command $alarm_next $status_alarm $state_copy]
set cleared 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
global_route -end_incremental -congestion_report_file $flow(reports)/alarm_congestion.rpt

# DETAILED ROUTE
with_output_to_variable route_log {
    detailed_route -output_drc $flow(reports)/alarm_drc.rpt -verbose 1
}
puts $route_log
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
if {![llength $counts]} {
    flow_fail "no violation count in the router's log"
}
set violations [lindex $counts end]
if {[file size $flow(reports)/alarm_drc.rpt] > 0 && $violations == 0} {
    flow_fail "the router's report $flow(reports)/alarm_drc.rpt is not empty"
}
flow_replace_decaps

# FILL
filler_placement $kit(fill_cells)
global_connect

# START CELLS UNCHANGED
# Only the fill cells that made room may be gone, and no other start cell may have moved or
# changed its master.
set moved {}
set resized {}
set removed {}
dict for {name cell} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed_fills} {
            lappend removed $name
        }
        continue
    }
    lassign $cell master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength $resized] || [llength $removed]} {
    flow_fail "start cells changed: [llength $moved] moved ([lrange $moved 0 4]),\
        [llength $resized] resized ([lrange $resized 0 4]), [llength $removed] removed ([lrange $removed 0 4])"
}

# COUNTS
set cells_added 0
set fills_added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr cells_added
        if {[[$inst getMaster] getName] in $kit(fill_cells)} {
            incr fills_added
        }
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire getLength]]}]
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shape} {
        lappend rerouted $name
    }
}
puts "eco: cells added $cells_added ($fills_added of them fill cells), fill cells removed [llength $removed_fills]"
puts "eco: nets whose wires were cleared $cleared, nets with new wires [llength $rerouted]"
puts "eco: router violations $violations"
foreach net $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts [format "eco: %s has %.1f um of wire and %d pins" [$net getName] $length [llength [$net getITerms]]]
}
set file [open $flow(reports)/alarm_counts.txt w]
puts $file "cells_moved [llength $moved]"
puts $file "cells_added $cells_added"
puts $file "fill_cells_added $fills_added"
puts $file "fill_cells_removed [llength $removed_fills]"
puts $file "nets_cleared $cleared"
puts $file "nets_rerouted [llength $rerouted]"
puts $file "router_violations $violations"
puts $file "rerouted_nets [lsort $rerouted]"
puts $file "removed_fill_cells [lsort $removed_fills]"
close $file
if {$violations} {
    flow_fail "$violations violations left by the router"
}

# CHECKS
check_placement -verbose
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        flow_fail "[$inst getName] is not placed"
    }
}
set antennas [check_antennas]
if {$antennas} {
    flow_fail "$antennas antenna violations"
}
flow_check_constraints
flow_check_macros
flow_check_supply

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $flow(build)/alarm_extracted.spef
foreach corner {slow fast} {
    read_corner_spef $flow(build)/alarm_extracted.spef $corner $flow(build) -corner $corner
}
file delete $flow(build)/alarm_extracted.spef
flow_report_timing
flow_report antennas {check_antennas}
flow_report area report_design_area

set limits [flow_report limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}]
if {[string trim $limits] ne ""} {
    flow_fail "slew, capacitance or fanout limits broken, see $flow(reports)/alarm_limits.txt"
}

# NEW PATHS
# Every path through a new gate or from u_decoder.bad, setup at the slow corner and hold at the
# fast one.
set new_pins [list [get_pins eco_bad_command/Y] [get_pins eco_alarm_set/Y] [get_pins eco_alarm_status/X] \
    [get_pins eco_state_buffer/X] \
    [get_pins "[$bad_flop getName]/Q"]]
set text {}
foreach pin $new_pins {
    foreach side {max min} corner {slow fast} {
        set paths [find_timing_paths -through $pin -path_delay $side -corner $corner -sort_by_slack]
        if {![llength $paths]} {
            flow_fail "no $side path through [get_full_name $pin]"
        }
        set slack [get_property [lindex $paths 0] slack]
        set end [get_full_name [get_property [lindex $paths 0] endpoint]]
        append text [format "%-30s %s %-4s %7.3f  %s\n" [get_full_name $pin] $side $corner $slack $end]
        if {$slack < 0} {
            flow_fail "[get_full_name $pin]: $side slack $slack ns at the $corner corner"
        }
    }
}
puts -nonewline $text
set file [open $flow(reports)/alarm_new_paths.txt w]
puts -nonewline $file $text
close $file
foreach side {max min} {
    if {[flow_worst_slack $side] < 0} {
        flow_fail "worst $side slack on the extracted wires is [flow_worst_slack $side] ns"
    }
}

# SAVE
write_def $flow(build)/9_alarm.def
write_verilog $flow(build)/9_alarm.v
write_db $flow(build)/9_alarm.odb
