source flow/common.tcl
flow_open pdn

# GRID
source flow/$flow(block)/pdn.tcl
pdngen

# SPARE CELLS
# A level that carries spare cells fixes them on the rows that the macros and the grid leave.
if {[file exists flow/$flow(block)/spares.tcl]} {
    source flow/$flow(block)/spares.tcl
}

# CHECKS
flow_check_supply
flow_check_grid

flow_save 4_pdn
