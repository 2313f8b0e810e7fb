# MODE
# The flow reads this file without RCU_MODE, with functional periods and the scan controls free,
# so that shift paths are repaired for hold as well. Sign-off sets RCU_MODE to func or shift.
if {[info exists ::env(RCU_MODE)]} {
    set rcu_mode $::env(RCU_MODE)
} elseif {[info exists ::RCU_MODE]} {
    set rcu_mode $::RCU_MODE
} else {
    set rcu_mode flow
}
if {$rcu_mode ni {flow func shift}} {
    error "rcu_gemv.sdc: unknown mode $rcu_mode"
}

# GRADE
# The layout is built at the 140 MHz grade and signed off at both grades, so every reader names
# one: RCU_GRADE is 120 or 140.
if {[info exists ::env(RCU_GRADE)]} {
    set rcu_grade $::env(RCU_GRADE)
} elseif {[info exists ::RCU_GRADE]} {
    set rcu_grade $::RCU_GRADE
} else {
    error "rcu_gemv.sdc: RCU_GRADE is not set"
}
set grade_periods {120 8.333 140 7.143}
if {![dict exists $grade_periods $rcu_grade]} {
    error "rcu_gemv.sdc: unknown grade $rcu_grade"
}
set grade_period [dict get $grade_periods $rcu_grade]

# CORE CLOCK
if {$rcu_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $grade_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds scan off and the reset path in its normal form.
if {$rcu_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}
# Shift mode holds the scan multiplexers and clock gates on their test inputs.
if {$rcu_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
# Each input is driven by a buffer of the top's wire across the channel. Each output drives the
# channel (25 um) and up to 100 um to the top's first buffer: 125 um at 0.17 fF/um plus one
# buffer input, about 25 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides, and the top places its registers in the hub at up to
# 2 mm of buffered wire from the partition's pins. At the slow corner the top's register gives
# 0.32 ns clock to output, and 2 mm of Metal3/Metal4 with a sg13g2_buf_4 every 500 um takes
# 4 x (0.30 + 0.05) = 1.4 ns. With 5% derate that is 1.8 ns, and the top's setup time of 0.25 ns
# on the way out is about the same, so both directions get 2.0 ns outside. The partition keeps
# 8.333 - 0.25 - 2.0 = 6.08 ns for its own side at 120 MHz and 4.89 ns at 140 MHz. The earliest
# arrival is the top's register at the fast corner, 0.1 ns, with the wire taken as zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# The top releases core_rst_n in step with core_clk, but asserts it at any time. Only asynchronous
# clears and the two memory requests take it, and the requests take it on a clock edge, so its
# assertion never moves a memory input between edges.
set data_inputs [get_ports {core_rst_n bcast_* load_* drain_start scan_en scan_mode}]
set data_outputs [get_ports {drain_valid drain_value[*] drain_sum[*]}]

set_input_delay {*}$outside -max 2.0 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 2.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# SCAN PORTS
# The chains run from the top's scan pins on the south edge to the partition without registers,
# so in shift mode half the 40 ns cycle is left to the top's wires and pins on each side.
# In the other modes they keep the functional budget.
if {$rcu_mode eq "shift"} {
    set scan_budget 20.0
} else {
    set scan_budget 2.0
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
