source flow/common.tcl
flow_open eco

# EDITS
source flow/$flow(block)/eco.tcl

# REPORTS
estimate_parasitics -placement
flow_report_timing
flow_report antennas {check_antennas}
flow_report area report_design_area

# CHECKS
check_placement
flow_check_constraints
flow_check_macros
flow_check_supply

flow_save 8_eco 1
