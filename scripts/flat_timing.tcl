# FLAT TIMING ACROSS THE LEVELS
# One session for one mode and corner, named by FLAT_MODE and FLAT_CORNER. The top's final
# netlist and the partition's are linked into one design, each level's parasitics are read on its
# own instances, and the top's constraints are read with the tree built.
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
source $env(FLOW_KIT)/kit.tcl
file mkdir $out

# LIBRARIES AND NETLISTS
foreach library $kit(libs,$corner) {
    read_liberty $library
}
read_verilog $env(FLAT_GEMV_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design rcu_top

source flow/corner_spef.tcl
set capacitance_scale [dict get $corner_capacitance $corner]

# PARASITICS
# The partition's SPEF is read once for every copy, under that copy's instance name.
read_corner_spef $env(FLAT_TOP_SPEF) $corner $out
set copies [get_cells -filter "ref_name == rcu_gemv" *]
if {[llength $copies] != 4} {
    error "flat timing: [llength $copies] partitions found, not 4"
}
foreach copy $copies {
    read_corner_spef $env(FLAT_GEMV_SPEF) $corner $out -path [get_full_name $copy]
}

# CONSTRAINTS
set ::RCU_MODE $mode
set ::clock_tree_built 1
if {[info exists env(FLAT_SDC)]} {
    read_sdc $env(FLAT_SDC)
} else {
    read_sdc constraints/rcu_top.sdc
}
set_propagated_clock [all_clocks]

# WORST PATHS
# One path end for each path group, worst first, on each side.
foreach side {max min} name {setup hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "flat timing: no $name paths in $mode at $corner"
        exit 1
    }
    set worst_end($name) [get_full_name [get_property [lindex $ends 0] endpoint]]
    set groups($name) {}
    foreach end $ends {
        lappend groups($name) [format "%9.3f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# REPORT
set report [open $out/${mode}_${corner}.txt w]
puts $report "flat timing, $mode mode, $corner corner, wire capacitance times $capacitance_scale"
foreach side {max min} name {setup hold} {
    puts $report "\n[string toupper $name]"
    with_output_to_variable text {
        report_worst_slack -$side -digits 3
        report_tns -$side -digits 3
    }
    puts $report $text
    puts $report "worst path of each group:"
    puts $report [join $groups($name) \n]
    with_output_to_variable text {
        report_checks -path_delay $side -to $worst_end($name) \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    puts $report $text
}
with_output_to_variable text {report_parasitic_annotation}
puts $report "PARASITICS\n$text"
close $report

# VERDICT
foreach side {max min} name {setup hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> $name]} {
        puts "flat timing: no worst slack in '$text'"
        exit 1
    }
}
puts [format "flat %s %s: setup %.3f ns at %s, hold %.3f ns at %s" $mode $corner \
    $setup $worst_end(setup) $hold $worst_end(hold)]
if {$setup < 0 || $hold < 0} {
    puts "flat timing fails in $mode at $corner"
    exit 1
}
