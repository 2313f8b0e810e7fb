# PARASITICS OF THE TOP
# The top writes no hand-off views, so its parasitics are extracted here for flat timing alone.
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
foreach library $kit(libs,slow) {
    read_liberty $library
}
read_db build/rcu_top/8_eco.odb
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef build/rcu_top/rcu_top.spef
