source flow/common.tcl
flow_open pdn

# GRID
source flow/$flow(block)/pdn.tcl
pdngen

# CHECKS
flow_check_supply
flow_check_grid

flow_save 4_pdn
