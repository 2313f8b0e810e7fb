source flow/common.tcl

# SESSION
set flow(stage) metal
set flow(block) rcu_top
set flow(build) $env(METAL_DIR)
set flow(reports) $flow(build)/reports
file mkdir $flow(reports)
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach library $kit(libs,$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $env(METAL_START)
set ::clock_tree_built 1
flow_read_constraints $flow(sdc)
set_propagated_clock [all_clocks]
flow_set_wire_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS
# Registers keep their RTL names, followed by a suffix from synthesis after a dollar sign.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set mark [string first {$} $name]
    if {$mark > 0 && [[$inst getMaster] isSequential]} {
        dict lappend registers [string range $name 0 [expr {$mark - 1}]] $inst
    }
}

proc fix_register {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        flow_fail "no single register named $name"
    }
    return [lindex [dict get $registers $name] 0]
}

proc fix_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

set sources {}
foreach {role name} {
    state0 {u_decoder.state\[0\]} state1 {u_decoder.state\[1\]}
    opcode0 {u_decoder.opcode\[0\]} opcode1 {u_decoder.opcode\[1\]}
    opcode2 {u_decoder.opcode\[2\]} opcode3 {u_decoder.opcode\[3\]}
    weights u_config.weights_loaded checksums u_config.checksums_loaded scales u_config.scales_loaded
} {
    set flop [fix_register $name]
    dict set sources $role [list $flop [fix_net $flop Q]]
}
set alarm_flop [fix_register u_config.alarm]
set old_next [fix_net $alarm_flop D]
puts "metal: alarm register [$alarm_flop getName], data input on [$old_next getName]"

# SPARE CLUSTERS
# Clusters are read from the names of their cells, spare_<cluster>_<label>_<index>.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z]+)_([0-9]+)$} [$inst getName] -> cluster label index]} {
        dict set clusters $cluster $label$index $inst
    }
}
if {![dict size $clusters]} {
    flow_fail "no spare clusters"
}

proc fix_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc fix_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The decode cluster takes the opcode and the loaded flags, the alarm cluster the state and the
# alarm register's data input. Each is the cluster nearest to the registers that it reads, the
# alarm cluster counting the decode cluster's output as well.
proc fix_nearest {targets taken} {
    global clusters
    set best {}
    dict for {cluster cells} $clusters {
        if {$cluster in $taken} {
            continue
        }
        set centre [fix_centre [dict values $cells]]
        set cost 0
        foreach target $targets {
            incr cost [fix_distance $centre $target]
        }
        if {$best eq {} || $cost < [lindex $best 1]} {
            set best [list $cluster $cost]
        }
    }
    return [lindex $best 0]
}

set decode_targets {}
foreach role {opcode0 opcode1 opcode2 opcode3 weights checksums scales} {
    lappend decode_targets [fix_centre [list [lindex [dict get $sources $role] 0]]]
}
# Cluster 19 is nearer to the alarm register, but its a21oi output lies under a Metal2 wire of
# g_partition[0].u_port.load_addr_q[7], and the router could reach it only through a short.
set excluded {19}
set decode [fix_nearest $decode_targets $excluded]
set decode_centre [fix_centre [dict values [dict get $clusters $decode]]]
set alarm_targets [list $decode_centre [fix_centre [list $alarm_flop]]]
foreach role {state0 state1} {
    lappend alarm_targets [fix_centre [list [lindex [dict get $sources $role] 0]]]
}
set alarm_cluster [fix_nearest $alarm_targets [list $decode {*}$excluded]]
puts "metal: decode cluster $decode, alarm cluster $alarm_cluster"

proc fix_spare {cluster cell} {
    global clusters
    if {![dict exists $clusters $cluster $cell]} {
        flow_fail "cluster $cluster has no $cell"
    }
    return [dict get $clusters $cluster $cell]
}

# TERM
# refused = state != TAKE_HEADER && opcode == step (4'h7) && !(weights && checksums && scales),
# built as below, and ORed into the alarm register's data input by the last multiplexer:
#   opcode_pair  = nand2(opcode[2], opcode[1])
#   step_high    = nor2(opcode[3], opcode_pair)           !opcode[3] & opcode[2] & opcode[1]
#   not_step     = o21ai(step_high, step_high, opcode[0])  opcode != 7
#   loaded_pair  = mux2(low, weights, checksums)           weights & checksums
#   step_held    = a21oi(loaded_pair, scales, not_step)    opcode == 7 & !configured
#   not_refused  = o21ai(state[0], state[1], step_held)
#   alarm_next   = mux2(high, old next value, not_refused)
# Inputs that the term does not use stay on their cluster's tie nets.
set gates [list \
    opcode_pair [fix_spare $decode nand0] [list A opcode2 B opcode1 Y opcode_pair] \
    step_high [fix_spare $decode nor0] [list A opcode3 B opcode_pair Y step_high] \
    not_step [fix_spare $decode oai0] [list A1 step_high A2 step_high B1 opcode0 Y not_step] \
    loaded_pair [fix_spare $decode mux0] [list A1 weights S checksums X loaded_pair] \
    step_held [fix_spare $alarm_cluster aoi0] [list A1 loaded_pair A2 scales B1 not_step Y step_held] \
    not_refused [fix_spare $alarm_cluster oai0] [list A1 state0 A2 state1 B1 step_held Y not_refused] \
    alarm_next [fix_spare $alarm_cluster mux0] [list A0 high A1 old_next S not_refused X alarm_next]]

# LONG WIRES
# A register output that would run farther than fix_reach to its gate goes through the gate's own
# cluster buffer. At the chosen clusters no wire is expected to come near it.
set fix_reach [expr {400 * $dbu}]
set buffered {}
foreach {role gate pins} $gates {
    set cluster [lindex [split [$gate getName] _] 1]
    foreach {pin source} $pins {
        if {![dict exists $sources $source]} {
            continue
        }
        set distance [fix_distance [fix_centre [list [lindex [dict get $sources $source] 0]]] [fix_centre [list $gate]]]
        if {$distance > $fix_reach} {
            if {[dict exists $buffered $cluster]} {
                flow_fail "a second long wire into cluster $cluster, which has one buffer"
            }
            dict set buffered $cluster $source
        }
    }
}

# CONNECTIONS
# Spare cells and their tie nets are dont-touch, which the edits need lifted.
set changed_ties {}
set new_nets {}
set branches {}
proc fix_new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block fix_$name]
    $net setSigType SIGNAL
    dict set new_nets $name $net
    return $net
}

proc fix_source_net {source} {
    global sources new_nets old_next buffered_nets
    if {$source eq "old_next"} {
        return $old_next
    }
    if {[dict exists $buffered_nets $source]} {
        return [dict get $buffered_nets $source]
    }
    if {[dict exists $sources $source]} {
        return [lindex [dict get $sources $source] 1]
    }
    if {[dict exists $new_nets $source]} {
        return [dict get $new_nets $source]
    }
    return [fix_new_net $source]
}

proc fix_connect {inst pin net} {
    global changed_ties branches sources
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed_ties [$old getName] $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict for {role source} $sources {
        if {[lindex $source 1] eq $net} {
            dict lappend branches [$net getName] [list [$inst getName] $pin]
        }
    }
}

set used {}
set buffered_nets {}
dict for {cluster source} $buffered {
    set buffer [fix_spare $cluster buffer0]
    $buffer setDoNotTouch 0
    set net [fix_new_net ${source}_buffered]
    fix_connect $buffer A [lindex [dict get $sources $source] 1]
    fix_connect $buffer X $net
    dict set buffered_nets $source $net
    lappend used $buffer
    puts "metal: [$buffer getName] buffers the long wire from $source"
}

foreach {role gate pins} $gates {
    $gate setDoNotTouch 0
    set cluster [lindex [split [$gate getName] _] 1]
    foreach {pin source} $pins {
        if {$source eq "high"} {
            fix_connect $gate $pin [$block findNet spare_${cluster}_high0]
        } else {
            fix_connect $gate $pin [fix_source_net $source]
        }
    }
    lappend used $gate
}

set alarm_d [$alarm_flop findITerm D]
$alarm_d disconnect
$alarm_d connect [dict get $new_nets alarm_next]

# HOLD
# On placement estimates, at the fast corner. A miss at the alarm register's data input would put
# the alarm cluster's delay cell in front of it.
estimate_parasitics -placement
set paths [find_timing_paths -to [get_pins "[$alarm_flop getName]/D"] -path_delay min -corner fast]
if {![llength $paths]} {
    flow_fail "no hold path to the alarm register"
}
set hold [get_property [lindex $paths 0] slack]
puts [format "metal: estimated hold slack at the alarm register %.3f ns" $hold]
if {$hold < $flow(hold_margin)} {
    set delay [fix_spare $alarm_cluster delay0]
    $delay setDoNotTouch 0
    set delayed [fix_new_net alarm_next_delayed]
    $alarm_d disconnect
    fix_connect $delay A [dict get $new_nets alarm_next]
    fix_connect $delay X $delayed
    $alarm_d connect $delayed
    lappend used $delay
    puts "metal: [$delay getName] delays the alarm register's data input"
}

# WIRES TO ROUTE
# New nets, tie nets that lost a load and the alarm register's old next value are routed whole;
# their old wires lie on Metal1 to Metal3 only. A register output keeps its wires and gets a branch
# to each new load.
set whole [list $old_next {*}[dict values $new_nets] {*}[dict values $changed_ties]]
foreach net $whole {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set file [open $flow(build)/metal_nets.tcl w]
puts $file "set metal_whole [list [lsort [lmap net $whole {$net getName}]]]"
puts $file "set metal_branches [list $branches]"
close $file

# FIX LIST
set file [open $flow(reports)/fix_list.txt w]
puts $file "# spare cells and nets of the metal-only fix, written by flow/rcu_top/metal_fix.tcl"
foreach gate $used {
    set pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $file "cell [$gate getName] [[$gate getMaster] getName] [join $pins]"
}
foreach net [lsort [lmap net [dict values $new_nets] {$net getName}]] {
    puts $file "net $net new"
}
foreach net [lsort [dict keys $branches]] {
    puts $file "net $net branch"
}
foreach net [lsort [list [$old_next getName] {*}[dict keys $changed_ties]]] {
    puts $file "net $net rerouted"
}
close $file

write_def $flow(build)/9_metal_edit.def
