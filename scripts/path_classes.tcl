# PATH CLASSES OF ONE LEVEL
# Worst setup slack and failing endpoints at the slow corner, by class of path, on one stage's
# database with the flow's wire estimates. PATHS_BLOCK names the level, PATHS_DB the database and
# PATHS_OUT the report. The top reads the partition's views from RCU_GEMV_VIEWS, as its flow does.
foreach name {FLOW_KIT PATHS_BLOCK PATHS_DB PATHS_OUT} {
    if {![info exists env($name)]} {
        puts "path classes: $name is not set"
        exit 1
    }
}
source $env(FLOW_KIT)/kit.tcl
source flow/common.tcl
source flow/$env(PATHS_BLOCK)/setup.tcl
set out $env(PATHS_OUT)

foreach library $kit(libs,slow) {
    read_liberty $library
}
read_db $env(PATHS_DB)
if {[string match *5_place* $env(PATHS_DB)]} {
    flow_read_constraints $flow(sdc)
} else {
    set ::clock_tree_built 1
    flow_read_constraints $flow(sdc)
    set_propagated_clock [all_clocks]
}
flow_set_wire_rc
estimate_parasitics -placement

# CLASSES
# A path is a memory read when it starts at a memory, a memory input when it ends at one, a level
# crossing when it starts or ends at a partition, a port path when it starts or ends at a port,
# and logic of its level otherwise.
proc instance_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rcu_gemv"} {
        return partition
    }
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
        return memory
    }
    return register
}

proc path_class {start end level} {
    set from [instance_kind $start]
    set to [instance_kind $end]
    if {$from eq "memory"} {
        return "memory read"
    }
    if {$to eq "memory"} {
        set pin [get_property [get_pins $end] lib_pin_name]
        if {[string match *MEN* $pin] || [string match *WEN* $pin] || [string match *REN* $pin]} {
            return "memory enable"
        }
        return "memory input"
    }
    if {$from eq "partition" || $to eq "partition"} {
        return "level crossing"
    }
    if {$from eq "port" || $to eq "port"} {
        return "port"
    }
    return "$level logic"
}

set level [dict get {rcu_gemv partition rcu_top top} $env(PATHS_BLOCK)]
set period [get_property [get_clocks core_clk] period]
set near [expr {0.05 * $period}]
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $near -sort_by_slack]
set classes {}
foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set class [path_class $start $stop $level]
    set slack [get_property $end slack]
    if {![dict exists $classes $class]} {
        dict set classes $class [list $slack 0 0 [get_full_name $start] [get_full_name $stop]]
    }
    lassign [dict get $classes $class] worst failing close first_start first_end
    if {$slack < 0} {
        incr failing
    }
    incr close
    dict set classes $class [list $worst $failing $close $first_start $first_end]
}

# REPORT
set report [open $out w]
puts $report "$env(PATHS_BLOCK) [file tail $env(PATHS_DB)], slow corner, core_clk [format %.3f $period] ns,\
    endpoints within [format %.3f $near] ns (5% of the period) of failing"
puts $report [format "%-16s %9s %8s %8s  %s" class worst failing near "worst path"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] worst failing close first_start first_end
    puts $report [format "%-16s %9.3f %8d %8d  %s -> %s" $class $worst $failing $close $first_start $first_end]
}
close $report
puts "path classes written to $out"
