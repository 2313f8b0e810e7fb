# The timing shell sends Tcl's stderr channel to its output, so failures are appended to file
# descriptor 2 itself.
proc fail {message} {
    set channel [open /dev/stderr a]
    puts $channel "memory clocks: $message"
    close $channel
    exit 1
}

# INPUTS
foreach name {FLOW_KIT MEMORY_LEVEL MEMORY_NETLIST MEMORY_SPEF MEMORY_CORNER MEMORY_OUT} {
    if {![info exists env($name)]} {
        fail "$name is not set"
    }
}
source $env(FLOW_KIT)/kit.tcl
set level $env(MEMORY_LEVEL)
set corner $env(MEMORY_CORNER)
set out $env(MEMORY_OUT)
set work [file dirname $out]
file mkdir $work
file delete $out

# LIBRARIES AND NETLIST
# One corner a session. At the top the partitions are black boxes with their timing view.
foreach library $kit(libs,$corner) {
    read_liberty $library
}
if {$level eq "rcu_top"} {
    read_liberty $env(MEMORY_GEMV_LIB)
}
read_verilog $env(MEMORY_NETLIST)
link_design $level

source flow/corner_spef.tcl
set capacitance_scale [dict get $corner_capacitance $corner]
read_corner_spef $env(MEMORY_SPEF) $corner $work

# CONSTRAINTS
# The clock arrivals do not depend on the grade, so the 140 MHz constraints serve.
set ::env(RCU_GRADE) 140
set ::RCU_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
sta::find_timing

# CAPTURE REGISTERS
# The registers that a memory's outputs reach through at most four cells of logic.
proc capture_clocks {memory} {
    set clocks {}
    set outputs [get_pins -of_objects $memory -filter "direction == output"]
    for {set depth 0} {$depth < 5 && [llength $outputs]} {incr depth} {
        set next {}
        foreach output $outputs {
            set net [get_nets -quiet -of_objects $output]
            if {![llength $net]} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set pins [get_pins -of_objects $cell -filter is_register_clock]
                if {[llength $pins]} {
                    foreach pin $pins {
                        dict set clocks [get_full_name $pin] 1
                    }
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set outputs $next
    }
    return [dict keys $clocks]
}

proc arrival {pin side} {
    set time [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e3} {
        fail "no clock arrival at $pin ($time)"
    }
    return $time
}

# REPORT
# Arrivals of the rising edge with the constraints' derates: late (max) at the memory, early (min)
# at the registers, so that the advance is what a read path gains.
set lines [list "$level memory clocks, $corner corner, func mode, propagated clocks, wire capacitance\
    times $capacitance_scale"]
lappend lines [format "%-36s %-32s %7s %5s %8s %8s %8s %8s" memory type "clock" regs "regs min" \
    "regs mean" "regs" advance]
lappend lines [format "%-36s %-32s %7s %5s %8s %8s %8s %8s" "" "" late "" early early late ns]
set memories 0
foreach cell [get_cells -hierarchical *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq "" || ![get_property $library_cell is_memory]} {
        continue
    }
    incr memories
    set name [get_full_name $cell]
    set clock_late 0
    foreach pin [get_pins -of_objects $cell -filter is_register_clock] {
        set clock_late [expr {max($clock_late, [arrival [get_full_name $pin] max])}]
    }
    set captures [capture_clocks $cell]
    if {![llength $captures]} {
        fail "$name drives no register"
    }
    set early [lmap pin $captures {arrival $pin min}]
    set late [lmap pin $captures {arrival $pin max}]
    set early_min [tcl::mathfunc::min {*}$early]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    lappend lines [format "%-36s %-32s %7.3f %5d %8.3f %8.3f %8.3f %8.3f" $name \
        [get_property $cell ref_name] $clock_late [llength $captures] $early_min $early_mean \
        [tcl::mathfunc::min {*}$late] [expr {$early_min - $clock_late}]]
}
if {!$memories} {
    fail "no memory in $level"
}
set report [open $out w]
puts $report [join $lines \n]
close $report
puts "memory clocks written to $out"
