# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use -quiet $env(SYNTH_DONT_USE)
lassign $env(SYNTH_TIES) high_cell high_pin low_cell low_pin
set_tie_cells -high [list $high_cell $high_pin] -low [list $low_cell $low_pin] -per_port

# REGISTERS
# Keep every register of the text under its own name and polarity, equal and constant ones too,
# so that sign-off can pair them with the RTL and scan reaches them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    set blackboxes $env(SYNTH_BLACKBOXES)
}
set read_options {}
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) {*}$read_options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -stages $env(SYNTH_STAGES)

# RESULTS
report_results > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist $env(SYNTH_NETLIST)
