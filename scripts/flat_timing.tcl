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

# PARASITICS
# The partition's SPEF is read once for every copy, under that copy's instance name.
read_spef $env(FLAT_TOP_SPEF)
set copies [get_cells -filter "ref_name == rcu_gemv" *]
if {[llength $copies] != 4} {
    error "flat timing: [llength $copies] partitions found, not 4"
}
foreach copy $copies {
    read_spef -path [get_full_name $copy] $env(FLAT_GEMV_SPEF)
}

# CONSTRAINTS
set ::RCU_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/rcu_top.sdc
set_propagated_clock [all_clocks]

# REPORTS
set report [open $out/${mode}_${corner}.txt w]
foreach side {max min} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 3
        report_tns -$side -digits 3
        report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3
    }
    puts $report $text
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts $report $text
close $report

# VERDICT
foreach side {max min} name {setup hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> $name]} {
        puts "flat timing: no worst slack in '$text'"
        exit 1
    }
}
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat timing fails in $mode at $corner"
    exit 1
}
