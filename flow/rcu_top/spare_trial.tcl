source flow/common.tcl

# SESSION
# A scratch copy of the final top, read from its DEF so that a changed copy can stand in for it.
set flow(stage) spare_trial
set flow(block) rcu_top
set flow(build) $env(METAL_DIR)
set flow(reports) $flow(build)/reports
file mkdir $flow(reports)
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
read_def $env(TRIAL_START)

set block [ord::get_db_block]

# SPARE CLUSTERS
# Clusters are read from the names of their cells, spare_<cluster>_<label>_<index>.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z]+)_([0-9]+)$} [$inst getName] -> cluster label index]} {
        dict lappend clusters $cluster $inst
    }
}
if {![dict size $clusters]} {
    flow_fail "no spare clusters"
}

proc trial_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trial_distance {a b} {
    lassign [trial_centre $a] ax ay
    lassign [trial_centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc trial_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# The free input of a cell nearest to an output.
proc trial_input {inst output} {
    global taken_inputs
    set best {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm in $taken_inputs} {
            continue
        }
        set distance [trial_distance $iterm $output]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $iterm]
        }
    }
    if {![llength $best]} {
        flow_fail "[$inst getName] has no free input"
    }
    lappend taken_inputs [lindex $best 1]
    return [lindex $best 1]
}

proc trial_free {inst} {
    global taken_inputs
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $taken_inputs} {
            return 1
        }
    }
    return 0
}

# The paired gate with a free input nearest to an output, as {round gate}.
proc trial_receiver {paired output} {
    set best {}
    foreach {round gate} $paired {
        if {![trial_free $gate] || [trial_output $gate] eq $output} {
            continue
        }
        set distance [trial_distance [trial_output $gate] $output]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $round $gate]
        }
    }
    if {![llength $best]} {
        flow_fail "no paired gate has a free input for [[$output getInst] getName]"
    }
    lrange $best 1 2
}

# PAIRS
# Gates are paired, nearest first and across the cluster's two rows where possible, and the two
# gates of a pair drive each other's inputs. A wire that crosses the rows must leave its output
# pin through Via1, since Metal1 cannot pass the rail. Each used gate then has every pin on a net,
# as a fix list needs. An odd gate and the flip-flop's Q join the round of the nearest paired gate
# with a free input. Each pair is routed in a round of its own, since all pairs at once would crowd
# a cluster with wires that no fix needs together.
set pairs {}
set taken_inputs {}
dict for {cluster insts} $clusters {
    set gates {}
    set flop {}
    foreach inst $insts {
        if {[string match *_flop_* [$inst getName]]} {
            set flop $inst
        } elseif {[[$inst getMaster] getName] ni [list [lindex $kit(tie_low) 0] [lindex $kit(tie_high) 0] sg13g2_antennanp]} {
            lappend gates $inst
        }
    }
    set round 0
    set paired {}
    while {[llength $gates] > 1} {
        set best {}
        foreach first $gates {
            foreach second $gates {
                if {$first eq $second} {
                    continue
                }
                set same_row [expr {[[$first getBBox] yMin] == [[$second getBBox] yMin]}]
                set cost [list $same_row [trial_distance [trial_output $first] [trial_output $second]]]
                if {![llength $best] || [lindex $cost 0] < [lindex $best 0 0]
                    || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                    set best [list $cost $first $second]
                }
            }
        }
        lassign $best cost first second
        set gates [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $gates $first] $second]
        lappend pairs [list $round [trial_output $first] [trial_input $second [trial_output $first]]]
        lappend pairs [list $round [trial_output $second] [trial_input $first [trial_output $second]]]
        lappend paired $round $first $round $second
        incr round
    }
    if {[llength $gates]} {
        set odd [lindex $gates 0]
        lassign [trial_receiver $paired [trial_output $odd]] round gate
        lappend pairs [list $round [trial_output $odd] [trial_input $gate [trial_output $odd]]]
        lappend pairs [list $round [trial_output $gate] [trial_input $odd [trial_output $gate]]]
        lappend paired $round $odd
    }
    if {$flop ne {}} {
        set q [$flop findITerm Q]
        lassign [trial_receiver $paired $q] round gate
        lappend pairs [list $round $q [trial_input $gate $q]]
    }
}

# ROUND
set rounds [expr {[tcl::mathfunc::max 0 {*}[lmap pair $pairs {lindex $pair 0}]] + 1}]
set round $env(TRIAL_ROUND)
set changed_ties {}
set branches {}
set new_nets {}
set used {}
set taken {}
foreach pair $pairs {
    lassign $pair number output input
    if {$number != $round} {
        continue
    }
    set inst [$output getInst]
    set tie [$input getNet]
    if {$tie ne "NULL"} {
        dict set changed_ties [$tie getName] $tie
        $input disconnect
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block trial_[$inst getName]_[[$output getMTerm] getName]]
        $net setSigType SIGNAL
        $output connect $net
        lappend new_nets [$net getName]
    } elseif {[$net getName] ni $new_nets} {
        dict lappend branches [$net getName] [list [[$input getInst] getName] [[$input getMTerm] getName]]
    }
    $input connect $net
    lappend taken [list [$inst getName] [[$output getMTerm] getName] [[$input getInst] getName] \
        [[$input getMTerm] getName] [$net getName]]
    foreach cell [list $inst [$input getInst]] {
        if {$cell ni $used} {
            lappend used $cell
        }
    }
}
dict for {name tie} $changed_ties {
    if {[llength [$tie getITerms]] < 2} {
        flow_fail "round $round takes every load off $name"
    }
}
if {![llength $taken]} {
    flow_fail "round $round takes no output; the trial has $rounds rounds"
}
set pairs $taken

# OBSTRUCTIONS OVER USED OUTPUTS
# A fix takes off the Metal2 obstruction over each output that it uses, as here.
set removed 0
foreach pair $pairs {
    set iterm [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 1]]
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        foreach obstruction [$block getObstructions] {
            set cover [$obstruction getBBox]
            if {[[$cover getTechLayer] getName] eq "Metal2" && [$cover xMin] < [$box xMax] && [$box xMin] < [$cover xMax]
                && [$cover yMin] < [$box yMax] && [$box yMin] < [$cover yMax]} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
    }
}

# WIRES TO ROUTE
# New nets and the tie nets that lost a load are routed whole. The flip-flop's Q keeps its wires
# to the chain and gets a branch to its new load.
foreach net [dict values $changed_ties] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set whole [lsort [concat $new_nets [dict keys $changed_ties]]]
set file [open $flow(build)/metal_nets.tcl w]
puts $file "set metal_whole [list $whole]"
puts $file "set metal_branches [list $branches]"
close $file

set file [open $flow(build)/trial_pairs.txt w]
foreach pair $pairs {
    puts $file [join $pair]
}
close $file

# FIX LIST
set file [open $flow(build)/fix_list.txt w]
puts $file "# spare cells and nets of the spare-pin trial, written by flow/rcu_top/spare_trial.tcl"
foreach inst $used {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $file "cell [$inst getName] [[$inst getMaster] getName] [join $pins]"
}
foreach net [lsort $new_nets] {
    puts $file "net $net new"
}
foreach net [lsort [dict keys $branches]] {
    puts $file "net $net branch"
}
foreach net [lsort [dict keys $changed_ties]] {
    puts $file "net $net rerouted"
}
close $file

write_def $flow(build)/9_metal_edit.def
puts "spare trial: round $round of rounds 0 to [expr {$rounds - 1}], [llength $pairs] outputs of [dict size $clusters] clusters, [llength $new_nets] new nets,\
[dict size $branches] branches, [dict size $changed_ties] tie nets rerouted, $removed obstructions taken off"
