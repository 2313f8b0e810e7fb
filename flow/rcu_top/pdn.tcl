# SUPPLY NETS
# The state memories' array supply joins the core supply, as the unit has one domain.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs across the whole die and is the unit's supply pin layer. Outside the partitions the
# top's own Metal1 rails rise to TopMetal1 straps, which join TopMetal2. Metal1 and TopMetal2 are
# both horizontal, so the rails are never reached from TopMetal2 alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# The TopMetal2 straps stay at 2.4 um, twice as many as the TopMetal1 ones. A line wider than
# 5.0 um wants 5 um of space beside it over a run of 50 um (TM2.bR, whose message gives half the
# width), which the router does not keep, and signal wires beside 6 um straps broke that rule 18
# times.
add_pdn_stripe -grid core -layer TopMetal2 -width 2.4 -pitch 37.8 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# A partition's supply pins are its TopMetal1 straps, which the top's TopMetal2 crosses.
define_pdn_grid -name partitions -macro -cells {rcu_gemv} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# The state memories are turned, so their Metal4 supply pins run east and west, parallel to Metal5.
# TopMetal1 straps cross them instead, with via stacks down to Metal4 and up to TopMetal2. Short
# VDD! pins lie within 47 um of the pin edge and VDDARRAY! beyond 53 um, so a pitch of 37.8 um
# puts power straps over both.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}
