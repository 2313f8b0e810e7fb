# PARASITICS OF THE TOP
# The top writes no hand-off views of its own, so its parasitics are extracted here for flat timing
# and the hand-off.
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
foreach library $kit(libs,slow) {
    read_liberty $library
}
read_db $env(SPEF_DB)
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $env(SPEF_OUT)
