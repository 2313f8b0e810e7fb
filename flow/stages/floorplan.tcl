source flow/common.tcl
flow_open floorplan

# OUTLINE, MACROS AND PINS
source flow/$flow(block)/floorplan.tcl

# ROUTING LAYERS
set_routing_layers -signal $flow(signal_layers)

# CHECKS
flow_check_macros
flow_check_constraints
flow_report area report_design_area

flow_save 2_floorplan
