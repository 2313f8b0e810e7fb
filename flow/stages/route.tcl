source flow/common.tcl
flow_open route

# PORT DIODES
if {$flow(port_diodes)} {
    flow_place_port_diodes
    detailed_placement
    global_connect
}

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access and most short nets, and detailed routing slows where
# they are full, so the global router leaves them more room than the upper layers.
set_routing_layers -signal $flow(signal_layers)
foreach {layers adjustment} $flow(route_adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $flow(reports)/route_congestion.rpt
estimate_parasitics -global_routing
flow_report global_slack {report_worst_slack -max -digits 3; report_tns -digits 3; report_worst_slack -min -digits 3}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $flow(limit_margin) -cap_margin $flow(limit_margin)
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin $flow(setup_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $flow(reports)/route_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $kit(diode) -ratio_margin $flow(antenna_margin)
check_placement

# GATE BEFORE DETAILED ROUTING
# Detailed routing takes most of the run, so it starts only when the global routes leave setup
# within reach.
flow_report_timing
set setup_slack [flow_worst_slack max]
if {$setup_slack < -$flow(route_setup_reach)} {
    flow_fail "setup slack on global routes is [format %.3f $setup_slack] ns, below -$flow(route_setup_reach) ns"
}

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $kit(fill_cells)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $flow(reports)/route_drc.rpt -verbose 1

flow_replace_decaps

# REPORTS
flow_report antennas {check_antennas}
flow_report area report_design_area

# CHECKS
flow_check_constraints
flow_check_macros
flow_check_supply

flow_save 7_route
