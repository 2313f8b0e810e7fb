# DESIGN
set flow(top) rcu_gemv
set flow(sdc) constraints/rcu_gemv.sdc
set flow(clocks) core_clk

# FLOORPLAN
set flow(utilization) 0.53
set flow(aspect) 1.2

# The outline of release 1.0 (die 910.56 x 759.78 um) stays, because the top's floorplan, pins
# and spare lattice are built around it. The 140 MHz netlist needs 0.6% more cell area, one row
# and nine sites more than this core by the utilization rule alone.
set flow(core_size) {902.88 752.22}
set flow(signal_layers) Metal2-Metal5

# PLACEMENT
set flow(place_density) 0.65
set flow(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set flow(setup_margin) 0.0
set flow(hold_margin) 0.1

# SCAN
set flow(scan_enable) scan_en
set flow(scan_in) {scan_in[0] scan_in[1]}
set flow(scan_out) {scan_out[0] scan_out[1]}

# ROUTING
set flow(route_adjustment) {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set flow(antenna_margin) 20
set flow(route_setup_reach) 0.3
set flow(limit_margin) 0
set flow(port_diodes) 1

# MEMORY CLOCKS
# A weight memory's read reaches its capture register 7.3 to 7.5 ns after a common clock edge at
# slow (6.74 to 6.89 ns of it clock to output, derated), more than the 140 MHz period, so both
# memory types are clocked 0.4 ns ahead of those registers, and never less than 0.3 ns. Their
# enables need up to 0.97 ns of setup, which their input registers still meet with that much less
# time.
set flow(memory_advance) {RM_IHPSG13_1P_512x64_c2_bm_bist {0.4 0.3} RM_IHPSG13_1P_512x16_c2_bm_bist {0.4 0.3}}
set flow(memory_clock_buffer) sg13g2_buf_8
