source flow/common.tcl
flow_open cts

# CLOCK TREE
source flow/$flow(block)/clock.tcl
set memories [flow_detach_memory_clocks]
set tree_options {}
if {[info exists flow(clock_skew)]} {
    lappend tree_options -max_skew $flow(clock_skew)
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $flow(reports)/cts_tree.txt

# CONSTRAINTS ON THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
flow_read_constraints $flow(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY CLOCKS
# Each memory is clocked from the tree ahead of the registers that capture its read data. The
# paths from every memory are then reported with their clocks at the slow corner.
set table [flow_attach_memory_clocks $memories]
set file [open $flow(reports)/cts_memory_advance.txt w]
puts $file $table
close $file
puts $table
estimate_parasitics -placement
flow_report tree_latency {report_clock_latency -digits 3}
set memory_paths {}
foreach macro [flow_macros] {
    lappend memory_paths [list report_checks -from [get_cells [$macro getName]] -path_delay max \
        -corner slow -format full_clock_expanded -digits 3]
}
flow_report memory_clocks [join $memory_paths \n]

# REPAIR
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin $flow(setup_margin)

# LEGALIZATION
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
flow_report_timing
flow_report area report_design_area

# CHECKS
flow_check_constraints
flow_check_macros
flow_check_supply

flow_save 6_cts 1
