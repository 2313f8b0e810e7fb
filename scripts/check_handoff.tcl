# SETTINGS
source $env(FLOW_KIT)/kit.tcl
set grade $env(CHECK_GRADE)
set mode $env(CHECK_MODE)
set constraints_file rcu_top_$mode[dict get {120 {} 140 _140} $grade].sdc
set corner $env(CHECK_CORNER)
set views $env(HANDOFF_DIR)
set model $env(HANDOFF_MODEL_DIR)/rcu_top_$corner.lib
set out $env(CHECK_OUT)
file mkdir $out

# A view may read at most 50 ps more slack than sign-off at any port. Less slack is reported only,
# because each arc holds the worst path through the top.
set kinder 0.05
set keepout 250.0
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# SIGN-OFF FIGURES
# Sign-off's timing table lists each endpoint's worst path with its startpoint. An output port is
# an endpoint, and an input port is the startpoint of the paths that it leads.
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set table_file $env(HANDOFF_SIGNOFF)/timing/$mode/$corner_name/sta.tsv
set table [open $table_file]
set rows 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
        continue
    }
    if {[llength $fields] != 7} {
        error "check_handoff: unparsed line in $table_file: $line"
    }
    lassign $fields - - kind - slack end start
    if {$kind ni [list $check "output $check"]} {
        continue
    }
    incr rows
    foreach pin [list $end $start] {
        if {[string first / $pin] < 0 && (![info exists reference($pin)] || $slack < $reference($pin))} {
            set reference($pin) $slack
        }
    }
}
close $table
if {!$rows} {
    error "check_handoff: no $check slack in $table_file"
}
puts "sign-off $check figures: $rows paths in $table_file"

# A port whose paths are the worst at no endpoint has no figure in that table. Its figure then
# comes from the same timer on the final database (scripts/port_figures.tcl).
set own_file $env(CHECK_PORT_FIGURES)
set own [open $own_file]
while {[gets $own line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "check_handoff: unparsed line in $own_file: $line"
    }
    lassign $fields port own_side slack
    if {$own_side eq $side && ![info exists reference($port)]} {
        set reference($port) $slack
        set own_reference($port) 1
    }
}
close $own

# ABSTRACT
read_lef $kit(tech_lef)
read_lef $views/rcu_top.lef
set master [[ord::get_db] findMaster rcu_top]
if {$master eq "NULL"} {
    error "check_handoff: no rcu_top in $views/rcu_top.lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# PINS OF THE ABSTRACT
set west_pins {pkt_* core_clk fab_clk core_rst_n fab_rst_n}
set south_pins {alarm scan_*}
set pin_layers {}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set shape [microns $box]
            lassign $shape x0 y0 x1 y1
            if {$layer ni $layers} {
                lappend layers $layer
            }
            if {$x0 <= 0.0} {
                lappend edges west
            }
            if {$y0 <= 0.0} {
                lappend edges south
            }
            if {[overlaps $shape $keepout_box]} {
                fail "pin $name has a shape in the keep-out"
            }
        }
    }
    if {$type in {POWER GROUND}} {
        if {$layers ne "TopMetal2"} {
            fail "supply pin $name is on [join $layers {, }], not on TopMetal2 alone"
        }
        dict set supplies $name $type
        continue
    }
    lappend lef_pins $name
    set wanted ""
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set wanted west
        }
    }
    foreach pattern $south_pins {
        if {[string match $pattern $name]} {
            set wanted south
        }
    }
    if {$wanted eq ""} {
        fail "pin $name belongs to no edge of the floorplan"
    } elseif {[lsort -unique $edges] ne $wanted} {
        fail "pin $name is not on the $wanted edge alone"
    }
    dict lappend pin_layers $wanted/[join $layers +] $name
}
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
        fail "no $type pin $name"
    }
}
dict for {key names} $pin_layers {
    puts [format "lef pins %-22s %3d" $key [llength $names]]
}

# KEEP-OUT OF THE ABSTRACT
# The keep-out stays open on every layer, so that a chip can place the monitor there.
foreach box [$master getObstructions] {
    if {[overlaps [microns $box] $keepout_box]} {
        fail "the abstract has a [[$box getTechLayer] getName] obstruction in the keep-out"
    }
}
puts [format "lef keep-out %.2f %.2f %.2f %.2f open on every layer" {*}$keepout_box]

# WRAPPER
# One instance of the top, with the hand-off netlist's ports.
set netlist [open $views/rcu_top.v]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist
set wrapper [open $out/rcu_top_wrapper.v w]
puts $wrapper "// Generated by scripts/check_handoff.tcl from the ports of the hand-off netlist."
puts $wrapper "module rcu_top_wrapper ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction [string trim "$range $name"];"
}
puts $wrapper "  rcu_top u_top ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

set netlist_pins {}
foreach declaration $declarations {
    lassign $declaration direction range name
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend netlist_pins "$name\[$bit\]"
        }
    } else {
        lappend netlist_pins $name
    }
}
if {[lsort $netlist_pins] ne [lsort $lef_pins]} {
    fail "the abstract's signal pins differ from the netlist's ports"
}

# TIMING
foreach library $kit(libs,$corner) {
    if {[string match *stdcell* [file tail $library]]} {
        read_liberty $library
    }
}
read_liberty $model
read_verilog $out/rcu_top_wrapper.v
link_design rcu_top_wrapper
read_sdc $views/$constraints_file

# Every port with a delay in the constraints has a budget, except the clocks.
set source [open $views/$constraints_file]
set constraints [read $source]
close $source
set budgets {}
foreach {- command port} [regexp -all -inline {(set_input_delay|set_output_delay) [^\n]*\[get_ports \{([^\}]+)\}\]} $constraints] {
    dict set budgets $port $command
}

# PORTS
set compared 0
set worst ""
set kindest ""
set harshest ""
foreach port [lsort -dictionary [dict keys $budgets]] {
    if {[dict get $budgets $port] eq "set_input_delay"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    set slacks [lmap end $ends {get_property $end slack}]
    if {![llength $slacks] && ![info exists reference($port)]} {
        continue
    }
    if {![llength $slacks]} {
        fail "$port has no $check path in the views, and [format %.4f $reference($port)] ns at sign-off"
        continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    if {![info exists reference($port)]} {
        fail "$port has a $check path in the views and no figure at sign-off"
        continue
    }
    set difference [expr {$slack - $reference($port)}]
    set status pass
    if {$slack < 0} {
        set status FAIL
        fail "$port misses its budget: $check slack [format %.4f $slack] ns"
    }
    if {$difference > $kinder} {
        set status FAIL
        fail "$port reads [format %.4f $difference] ns more slack in the views than at sign-off"
    }
    set source [expr {[info exists own_reference($port)] ? "own" : "sign-off"}]
    puts [format "port %-16s %-5s %9.4f %9.4f %+8.4f %s (%s)" $port $check $slack $reference($port) $difference \
        $status $source]
    incr compared
    if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $port $slack]
    }
    if {$kindest eq "" || $difference > [lindex $kindest 1]} {
        set kindest [list $port $difference]
    }
    if {$harshest eq "" || $difference < [lindex $harshest 1]} {
        set harshest [list $port $difference]
    }
}

# RESULT
if {!$compared} {
    fail "no port was compared"
    exit 1
}
puts [format "handoff %s %s %s %s: %d ports, worst slack %.4f ns (%s), views against sign-off from %+.4f ns (%s) to %+.4f ns (%s)" \
    $grade $mode $corner $check $compared [lindex $worst 1] [lindex $worst 0] [lindex $harshest 1] [lindex $harshest 0] \
    [lindex $kindest 1] [lindex $kindest 0]]
if {[llength $failures]} {
    puts "handoff $grade $mode $corner: FAIL ([llength $failures])"
    exit 1
}
puts "handoff $grade $mode $corner: PASS"
