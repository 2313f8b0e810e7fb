source flow/common.tcl
source flow/corner_spef.tcl

# SESSION
# The spliced layout, read back from its DEF, becomes the fixed top's database.
set flow(stage) metal_check
set flow(block) rcu_top
set flow(build) $env(METAL_DIR)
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
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
read_def $flow(build)/9_metal.def
set ::clock_tree_built 1
flow_read_constraints $flow(sdc)
set_propagated_clock [all_clocks]
flow_set_wire_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIX LIST
set cells {}
set nets {}
set file [open $flow(reports)/fix_list.txt]
while {[gets $file line] >= 0} {
    set line [split $line]
    switch [lindex $line 0] {
        cell {
            lappend cells [lindex $line 1]
        }
        net {
            lappend nets [lindex $line 1]
        }
    }
}
close $file

# DESIGN RULES
# The router's own check over the fix's wires and cells, with 20 um around them.
lassign {} xmin ymin xmax ymax
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        flow_fail "net $name has no wires"
    }
    set box [[$net getWire] getBBox]
    foreach {side value pick} [list xmin [$box xMin] min ymin [$box yMin] min xmax [$box xMax] max ymax [$box yMax] max] {
        if {[set $side] eq {}} {
            set $side $value
        } else {
            set $side [expr "${pick}([set $side], $value)"]
        }
    }
}
set margin [expr {20 * $dbu}]
set area [list [expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] [expr {$ymax + $margin}]]
drt::check_drc -output_file $flow(reports)/metal_check_drc.rpt -box $area
set violations [regexp -all {violation type} [read [set file [open $flow(reports)/metal_check_drc.rpt]]]]
close $file
puts [format "metal: %d design rule violations from (%.1f, %.1f) to (%.1f, %.1f) um" $violations \
    {*}[lmap value $area {expr {$value / double($dbu)}}]]
if {$violations} {
    flow_fail "$violations design rule violations, see $flow(reports)/metal_check_drc.rpt"
}

check_placement -verbose
set antennas [check_antennas]
if {$antennas} {
    flow_fail "$antennas antenna violations"
}
flow_check_constraints
flow_check_supply

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $flow(build)/metal_extracted.spef
foreach corner {slow fast} {
    read_corner_spef $flow(build)/metal_extracted.spef $corner $flow(build) -corner $corner
}
file delete $flow(build)/metal_extracted.spef
flow_report_timing
flow_report antennas {check_antennas}

set limits [flow_report limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}]
if {[string trim $limits] ne ""} {
    flow_fail "slew, capacitance or fanout limits broken, see $flow(reports)/metal_check_limits.txt"
}

# PATHS THROUGH THE TERM
# Setup at the slow corner and hold at the fast one through every used spare cell's output.
set text {}
foreach name $cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        foreach side {max min} corner {slow fast} {
            set paths [find_timing_paths -through $pin -path_delay $side -corner $corner -sort_by_slack]
            if {![llength $paths]} {
                flow_fail "no $side path through [get_full_name $pin]"
            }
            set slack [get_property [lindex $paths 0] slack]
            set end [get_full_name [get_property [lindex $paths 0] endpoint]]
            append text [format "%-22s %s %-4s %7.3f  %s\n" [get_full_name $pin] $side $corner $slack $end]
            if {$slack < 0} {
                flow_fail "[get_full_name $pin]: $side slack $slack ns at the $corner corner"
            }
        }
    }
}
puts -nonewline $text
set file [open $flow(reports)/metal_term_paths.txt w]
puts -nonewline $file $text
close $file
foreach side {max min} {
    if {[flow_worst_slack $side] < 0} {
        flow_fail "worst $side slack on the extracted wires is [flow_worst_slack $side] ns"
    }
}

# WIRE LENGTH
set total 0
foreach name $nets {
    set length [expr {[[[$block findNet $name] getWire] getLength] / double($dbu)}]
    set total [expr {$total + $length}]
    puts [format "metal: %s %.1f um" $name $length]
}
puts [format "metal: %d nets, %.1f um of wire in all" [llength $nets] $total]

# SAVE
write_verilog $flow(build)/9_metal.v
write_db $flow(build)/9_metal.odb
