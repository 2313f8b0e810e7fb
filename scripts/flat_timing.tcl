# FLAT TIMING ACROSS THE LEVELS
# One session for one grade, mode and corner, named by FLAT_GRADE, FLAT_MODE and FLAT_CORNER. The
# top's final netlist and the partition's are linked into one design, each level's parasitics are
# read on its own instances, and the top's constraints are read with the tree built.
set grade $env(FLAT_GRADE)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
source $env(FLOW_KIT)/kit.tcl
file mkdir $out

# LIBRARIES AND NETLISTS
foreach library $kit(libs,$corner) {
    read_liberty $library
}
read_verilog $env(FLAT_GEMV_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design rcu_top

source flow/corner_spef.tcl
set capacitance_scale [dict get $corner_capacitance $corner]

# PARASITICS
# The partition's SPEF is read once for every copy, under that copy's instance name.
read_corner_spef $env(FLAT_TOP_SPEF) $corner $out
set copies [get_cells -filter "ref_name == rcu_gemv" *]
if {[llength $copies] != 4} {
    error "flat timing: [llength $copies] partitions found, not 4"
}
foreach copy $copies {
    read_corner_spef $env(FLAT_GEMV_SPEF) $corner $out -path [get_full_name $copy]
}

# CONSTRAINTS
set ::env(RCU_GRADE) $grade
set ::RCU_MODE $mode
set ::clock_tree_built 1
if {[info exists env(FLAT_SDC)]} {
    read_sdc $env(FLAT_SDC)
} else {
    read_sdc constraints/rcu_top.sdc
}
set_propagated_clock [all_clocks]

# WORST PATHS
# One path end for each path group, worst first, on each side.
foreach side {max min} name {setup hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "flat timing: no $name paths in $mode at $corner"
        exit 1
    }
    set worst_end($name) [get_full_name [get_property [lindex $ends 0] endpoint]]
    set groups($name) {}
    foreach end $ends {
        lappend groups($name) [format "%9.3f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# REPORT
set report [open $out/${mode}_${corner}.txt w]
puts $report "flat timing, $grade MHz grade, $mode mode, $corner corner, wire capacitance times $capacitance_scale"
foreach side {max min} name {setup hold} {
    puts $report "\n[string toupper $name]"
    with_output_to_variable text {
        report_worst_slack -$side -digits 3
        report_tns -$side -digits 3
    }
    puts $report $text
    puts $report "worst path of each group:"
    puts $report [join $groups($name) \n]
    with_output_to_variable text {
        report_checks -path_delay $side -to $worst_end($name) \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    puts $report $text
}
with_output_to_variable text {report_parasitic_annotation}
puts $report "PARASITICS\n$text"

# HAND-OVERS
# In shift mode each partition chain passes its last flip-flop's data over the partition's scan
# output to the first flip-flop of the top's segment, from one clock tree to the other. A chain is
# matched to the partition input that its scan input port reaches, and the partition's output of
# the same index ends it. Every one of these paths must be found with both slacks positive.
set handovers ""
set summary ""
set handover_failed 0
if {$mode eq "shift"} {
    puts $report "\nHAND-OVERS FROM PARTITION TO TOP"
    puts $report [format "%5s %9s %9s  %s" chain setup hold "partition flip-flop -> top flip-flop"]
    set ports [lsort -integer -index 0 [lmap port [get_ports scan_in*] {
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> index
        list $index $port
    }]]
    foreach entry $ports {
        lassign $entry chain port
        set through ""
        foreach copy $copies {
            foreach pin [get_pins [get_full_name $copy]/scan_in*] {
                if {[llength [find_timing_paths -from $port -through $pin -path_delay max]]} {
                    set through $pin
                }
            }
        }
        if {$through eq ""} {
            continue
        }
        regexp {^(.*)/scan_in(\[[0-9]+\])$} [get_full_name $through] -> partition index
        set output [get_pins $partition/scan_out$index]
        set slack(setup) ""
        set slack(hold) ""
        set names ""
        foreach side {max min} name {setup hold} {
            set ends [find_timing_paths -through $output -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set start_cell [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
            set end_pin [get_property $end endpoint]
            set end_cell [get_full_name [get_cells -of_objects $end_pin]]
            set inside [string length $partition/]
            if {![string equal -length $inside $partition/ $start_cell]
                || [string equal -length $inside $partition/ $end_cell]
                || [get_property $end_pin lib_pin_name] ne $kit(scan_data_pin)} {
                continue
            }
            set slack($name) [get_property $end slack]
            set names "$start_cell -> $end_cell"
            if {$side eq "min"} {
                with_output_to_variable text {
                    report_checks -path_delay min -through $output -format full_clock_expanded -digits 3
                }
                append handovers $text
            }
        }
        if {$slack(setup) eq "" || $slack(hold) eq ""} {
            puts $report [format "%5d %9s %9s  %s" $chain - - "no path from $partition to a top flip-flop's scan input"]
            puts "flat hand-over: chain $chain, no path from [get_full_name $output] to a top flip-flop's scan input"
            set handover_failed 1
            continue
        }
        puts $report [format "%5d %9.3f %9.3f  %s" $chain $slack(setup) $slack(hold) $names]
        set line [format "flat hand-over chain %d: setup %.3f ns, hold %.3f ns, %s" $chain $slack(setup) $slack(hold) $names]
        puts $line
        append summary $line\n
        if {$slack(setup) < 0 || $slack(hold) < 0} {
            set handover_failed 1
        }
    }
    set expected 0
    foreach copy $copies {
        incr expected [llength [get_pins [get_full_name $copy]/scan_in*]]
    }
    set found [llength [regexp -all -inline -line {^flat hand-over chain} $summary]]
    if {$found != $expected} {
        puts "flat hand-over: $found of $expected hand-overs found"
        set handover_failed 1
    }
    puts $report "\n$handovers"
}
close $report

# VERDICT
foreach side {max min} name {setup hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> $name]} {
        puts "flat timing: no worst slack in '$text'"
        exit 1
    }
}
puts [format "flat %s %s %s: setup %.3f ns at %s, hold %.3f ns at %s" $grade $mode $corner \
    $setup $worst_end(setup) $hold $worst_end(hold)]
if {$setup < 0 || $hold < 0 || $handover_failed} {
    puts "flat timing fails at $grade MHz in $mode at $corner"
    exit 1
}
