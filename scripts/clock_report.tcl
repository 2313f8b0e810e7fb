# The timing shell sends Tcl's stderr channel to its output, so failures are appended to file
# descriptor 2 itself.
proc fail {message} {
    set channel [open /dev/stderr a]
    puts $channel "clock report: $message"
    close $channel
    exit 1
}

# INPUTS
foreach name {FLOW_KIT CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_GEMV_LIB CLOCK_OUT} {
    if {![info exists env($name)]} {
        fail "$name is not set"
    }
    if {$name ne "CLOCK_OUT" && ![file readable $env($name)]} {
        fail "$name: cannot read $env($name)"
    }
}
source $env(FLOW_KIT)/kit.tcl
set out $env(CLOCK_OUT)
set work [file dirname $out]
file mkdir $work
file delete $out

# LIBRARIES AND NETLIST
# The partitions stay black boxes, with their timing view in place of their netlist.
foreach library $kit(libs,slow) {
    read_liberty $library
}
read_liberty $env(CLOCK_GEMV_LIB)
read_verilog $env(CLOCK_TOP_NETLIST)
link_design rcu_top
foreach clock {core_clk fab_clk} {
    if {[llength [get_ports -quiet $clock]] != 1 || [llength [get_nets -quiet $clock]] != 1} {
        fail "no port $clock in $env(CLOCK_TOP_NETLIST)"
    }
}

# PARASITICS
source flow/corner_spef.tcl
set capacitance_scale [dict get $corner_capacitance slow]
read_corner_spef $env(CLOCK_TOP_SPEF) slow $work

# CONSTRAINTS
set ::RCU_MODE func
set ::clock_tree_built 1
read_sdc constraints/rcu_top.sdc
set_propagated_clock [all_clocks]

# Arrivals are read only after a full timing update, because the timing engine crashes when a
# pin's arrival is asked for first.
sta::find_timing

# A tree net without parasitics would be timed as an ideal wire, so the walk stops on one.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
    if {[string match */* $line]} {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
}

# TRACE
# The walk starts on the port's net, which carries the port's name, and goes through buffers,
# inverters and clock gates. Antenna diodes are counted apart, and any other load stops it.
proc trace_clock {clock} {
    global kit unannotated
    set tree {buffers 0 inverters 0 {clock gates} 0 {antenna diodes} 0}
    set sinks {partitions {} {top registers} {} {state memories} {}}
    set nets [list [get_nets $clock] $clock 0]
    while {[llength $nets]} {
        set nets [lassign $nets net driver level]
        if {[dict exists $unannotated $driver]} {
            fail "no parasitics on the clock net driven by $driver"
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            if {$reference eq "rcu_gemv"} {
                set group partitions
            } elseif {[get_property [get_property $cell liberty_cell] is_memory]} {
                set group {state memories}
            } elseif {[get_property $pin is_register_clock]} {
                set group {top registers}
            } elseif {[get_property $cell is_buffer]} {
                set group buffers
            } elseif {[get_property $cell is_inverter]} {
                set group inverters
            } elseif {[get_property $cell is_clock_gate] && [sta::is_clock $pin]} {
                set group {clock gates}
            } elseif {$reference eq $kit(diode)} {
                dict incr tree {antenna diodes}
                continue
            } else {
                fail "$clock reaches [get_full_name $pin] ($reference), which is neither tree cell nor sink"
            }
            if {[dict exists $sinks $group]} {
                dict lappend sinks $group [list $pin $level]
                continue
            }
            dict incr tree $group
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set next [get_nets -quiet -of_objects $output]
            if {[llength $output] != 1 || [llength $next] != 1} {
                fail "tree cell [get_full_name $cell] ($reference) drives no single net"
            }
            lappend nets $next [get_full_name $output] [expr {$level + 1}]
        }
    }
    return [list $tree $sinks]
}

proc group_row {name entries} {
    if {![llength $entries]} {
        return [format "%-30s %6d" $name 0]
    }
    set levels [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set times {}
    foreach entry $entries {
        set pin [lindex $entry 0]
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e3} {
            fail "no clock arrival at [get_full_name $pin] ($time)"
        }
        lappend times $time
    }
    set times [lsort -real $times]
    set first [lindex $times 0]
    set last [lindex $times end]
    format "%-30s %6d %4d %4d %8.3f %8.3f %8.3f %8.3f" $name [llength $entries] \
        [lindex $levels 0] [lindex $levels end] $first \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $last [expr {$last - $first}]
}

# REPORT
set lines [list "rcu_top clock trees, partitions as black boxes at their clock pins (Liberty view,\
    their own insertion delay not included)"]
lappend lines "slow corner, func mode, propagated clocks, wire capacitance times $capacitance_scale,\
    late arrival of the rising edge with the constraints' derate"
foreach clock {core_clk fab_clk} {
    lassign [trace_clock $clock] tree sinks
    set all [concat {*}[dict values $sinks]]
    if {![llength $all]} {
        fail "$clock has no sinks"
    }
    set levels [lsort -integer [lmap entry $all {lindex $entry 1}]]
    set cells [expr {[dict get $tree buffers] + [dict get $tree inverters] + [dict get $tree {clock gates}]}]

    lappend lines "" [string toupper $clock]
    lappend lines [format "tree cells: %d (buffers %d, inverters %d, clock gates %d), antenna diodes %d" \
        $cells {*}[dict values $tree]]
    lappend lines "levels: [lindex $levels 0] to [lindex $levels end] tree cells from port to sink"
    lappend lines [format "%-30s %6s %9s   %s" "" "" levels "insertion delay (ns)"]
    lappend lines [format "%-30s %6s %4s %4s %8s %8s %8s %8s" group sinks min max min mean max skew]
    dict for {group entries} $sinks {
        lappend lines [group_row $group $entries]
    }
    lappend lines [group_row "partitions and top registers" \
        [concat [dict get $sinks partitions] [dict get $sinks {top registers}]]]
}
set report [open $out w]
puts $report [join $lines \n]
close $report
puts "clock report written to $out"
