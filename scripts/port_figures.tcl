# PORT FIGURES OF THE ROUTED TOP
# Each port's worst setup slack at slow or hold slack at fast, in one grade and mode, on the final
# database with its extracted wires and the top's constraints, as the hand-off check's reference
# for a port that no endpoint of sign-off's timing table names.
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
set grade $env(PORTS_GRADE)
set mode $env(PORTS_MODE)
set corner $env(PORTS_CORNER)
set out $env(PORTS_OUT)
set work [file dirname $out]
file mkdir $work

foreach library $kit(libs,$corner) {
    read_liberty $library
}
read_db $env(HANDOFF_DB)
source flow/corner_spef.tcl
read_corner_spef $env(HANDOFF_SPEF) $corner $work

set ::env(RCU_GRADE) $grade
set ::env(RCU_MODE) $mode
set ::clock_tree_built 1
read_sdc $flow(sdc)
set_propagated_clock [all_clocks]

set side [dict get {slow max fast min} $corner]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set file [open $out w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    set slacks [lmap end $ends {get_property $end slack}]
    if {[llength $slacks]} {
        puts $file [format "%s\t%s\t%.6f" $name $side [tcl::mathfunc::min {*}$slacks]]
        incr count
    }
}
close $file
puts "port figures: $count ports, $grade MHz, $mode, $corner, written to $out"
