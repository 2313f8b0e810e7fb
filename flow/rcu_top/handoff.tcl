# TOP VIEWS OF ONE CORNER
# As for the partition, each session loads one corner and reads the constraints without their
# driving cells. The flow's mode leaves the scan controls free, so the timing model keeps the scan
# arcs as well as the functional ones. Two models are written, with the derates and without, and
# scripts/merge_views.py takes the checks from the first and the delays from the second: the
# standalone constraints derate every delay arc once, but nothing outside derates the block's own
# paths inside a check. Without derates the inputs' checks read up to 89 ps kinder than sign-off.
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
set corner $env(VIEW_CORNER)
set views $env(HANDOFF_DIR)
set work $env(HANDOFF_WORK)
file mkdir $views $work

lappend kit(libs,typ) $flow(partition_views)/rcu_gemv_typ.lib
foreach library $kit(libs,$corner) {
    read_liberty $library
}
read_db $env(HANDOFF_DB)

source flow/corner_spef.tcl
read_corner_spef $env(HANDOFF_SPEF) $corner $work

# CONSTRAINTS
unset -nocomplain ::env(RCU_MODE)
set source [open $flow(sdc)]
set constraints [read $source]
close $source
set copy [open $work/rcu_top_views.sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $work/rcu_top_views.sdc
set_propagated_clock [all_clocks]

# TIMING MODELS AND ABSTRACT
write_timing_model -library_name rcu_top_$corner -cell_name rcu_top $work/rcu_top_${corner}_derated.lib
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
write_timing_model -library_name rcu_top_$corner -cell_name rcu_top $work/rcu_top_${corner}_plain.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rcu_top.lef
}
