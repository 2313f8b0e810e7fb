# VIEWS OF THE PARTITION
# Each session loads one corner, because a view written with several corners loaded takes the slow
# corner's delays. The constraints are read without their driving cell, which would otherwise be
# counted into every arc of the view.
source $env(FLOW_KIT)/kit.tcl
set corner $env(VIEW_CORNER)
set views $env(VIEW_DIR)
file mkdir $views

foreach library $kit(libs,$corner) {
    read_liberty $library
}
read_db $env(VIEW_DB)

set source [open constraints/rcu_gemv.sdc]
set text [read $source]
close $source
set copy [open $views/rcu_gemv_views.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
read_sdc $views/rcu_gemv_views.sdc

# WIRES
foreach {layer resistance capacitance} $kit(layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $kit(via_r) {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $kit(signal_rc) 0] -capacitance [lindex $kit(signal_rc) 1]
set_wire_rc -clock -resistance [lindex $kit(clock_rc) 0] -capacitance [lindex $kit(clock_rc) 1]
estimate_parasitics -placement

# TIMING AND ABSTRACT
write_timing_model -library_name rcu_gemv_$corner -cell_name rcu_gemv $views/rcu_gemv_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rcu_gemv.lef
}
