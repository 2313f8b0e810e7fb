# PORT SLACK ON THE ROUTED TOP
# The routed top with its partitions' timing views, the nominal SPEF and the top's own constraints,
# one corner a session as at sign-off. Each port's worst slack is written for the read-back check.
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set out $env(CHECK_OUT)
set side [dict get {slow max fast min} $corner]
file mkdir $out

foreach library $kit(libs,$corner) {
    read_liberty $library
}
read_db $env(HANDOFF_DB)
read_spef $env(HANDOFF_SPEF)
set ::env(RCU_MODE) $mode
set ::clock_tree_built 1
read_sdc $flow(sdc)
set_propagated_clock [all_clocks]

set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set table [open $out/reference_${mode}_$corner.txt w]
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    set slacks [lmap end $ends {get_property $end slack}]
    if {[llength $slacks]} {
        puts $table [format "%s %.4f" $name [tcl::mathfunc::min {*}$slacks]]
    }
}
close $table
