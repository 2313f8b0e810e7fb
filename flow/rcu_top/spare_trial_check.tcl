source flow/common.tcl

# SESSION
set flow(stage) spare_trial_check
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
read_def $flow(build)/9_metal.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAIRS
# Each line names an output, the input that it drives, and the net between them.
set owner {}
set pairs {}
set file [open $flow(build)/trial_pairs.txt]
while {[gets $file line] >= 0} {
    lassign $line cell pin load load_pin net
    lappend pairs [list $cell $pin $net]
    dict set owner $net "$cell/$pin"
}
close $file
set tie_nets {}
set file [open $flow(build)/metal_nets.tcl]
eval [read $file]
close $file
foreach net $metal_whole {
    if {![dict exists $owner $net]} {
        lappend tie_nets $net
    }
}
if {![llength $pairs]} {
    flow_fail "no pairs in $flow(build)/trial_pairs.txt"
}

proc trial_touch {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc trial_root {parent item} {
    upvar $parent up
    while {$up($item) != $item} {
        set up($item) $up($up($item))
        set item $up($item)
    }
    return $item
}

# CONNECTIVITY
# A net is whole when its pins' shapes, its wires and its vias form one group, shapes of one
# layer joining where they touch and a via joining its two metals.
proc trial_open_pins {net} {
    set shapes {}
    set pins {}
    foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [llength $pins]]
        }
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pins
    }
    set count [llength $pins]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            set boxes [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
            foreach box $boxes {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend shapes [list [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $count]
            }
        } else {
            set box [$shape getBox]
            lappend shapes [list [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $count]
        }
        incr count
    }
    for {set item 0} {$item < $count} {incr item} {
        set up($item) $item
    }
    set total [llength $shapes]
    for {set i 0} {$i < $total} {incr i} {
        lassign [lindex $shapes $i] layer box item
        for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
            lassign [lindex $shapes $j] other_layer other_box other_item
            if {$layer eq $other_layer && [trial_touch $box $other_box]} {
                set up([trial_root up $item]) [trial_root up $other_item]
            }
        }
    }
    set first [trial_root up 0]
    set open {}
    for {set pin 1} {$pin < [llength $pins]} {incr pin} {
        if {[trial_root up $pin] != $first} {
            lappend open [lindex $pins $pin]
        }
    }
    return $open
}

set failed {}
set open_nets 0
foreach name [concat [lmap pair $pairs {lindex $pair 2}] $tie_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "no net $name in the spliced layout"
    }
    set open [trial_open_pins $net]
    if {[llength $open]} {
        incr open_nets
        set reason "[expr {[$net getWire] eq "NULL" ? "unrouted" : "open"}] at [join $open {, }]"
        if {[dict exists $owner $name]} {
            dict lappend failed [dict get $owner $name] "$name $reason"
        } else {
            puts "spare trial: tie net $name $reason"
            lappend tie_faults $name
        }
    }
}
puts "spare trial: [expr {[llength $pairs] + [llength $tie_nets]}] nets checked for opens, $open_nets open or unrouted"

# DESIGN RULES
# The router's own check over each cluster with 10 um around it. A violation is charged to every
# trial net among its sources, or else to the nearest output.
set margin [expr {10 * $dbu}]
set areas {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $areas $cluster]} {
        lassign [dict get $areas $cluster] x0 y0 x1 y1
        dict set areas $cluster [list [expr {min($x0, [$box xMin] - $margin)}] [expr {min($y0, [$box yMin] - $margin)}] \
            [expr {max($x1, [$box xMax] + $margin)}] [expr {max($y1, [$box yMax] + $margin)}]]
    } else {
        dict set areas $cluster [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach net $tie_nets {
    set wire [[$block findNet $net] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    regexp {^spare_([0-9]+)_} $net -> cluster
    set box [$wire getBBox]
    lassign [dict get $areas $cluster] x0 y0 x1 y1
    dict set areas $cluster [list [expr {min($x0, [$box xMin] - $margin)}] [expr {min($y0, [$box yMin] - $margin)}] \
        [expr {max($x1, [$box xMax] + $margin)}] [expr {max($y1, [$box yMax] + $margin)}]]
}

set violations 0
set report [open $flow(reports)/spare_trial_drc.rpt w]
dict for {cluster area} $areas {
    set file $flow(reports)/spare_trial_drc_$cluster.rpt
    drt::check_drc -output_file $file -box $area
    set input [open $file]
    set text [read $input]
    close $input
    file delete $file
    puts -nonewline $report $text
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        incr violations
        set type [string trim [lindex [split $entry \n] 0]]
        set nets [regexp -all -inline {net:(\S+)} $entry]
        set charged 0
        foreach {match net} $nets {
            if {[dict exists $owner $net]} {
                dict lappend failed [dict get $owner $net] "$type on $net"
                set charged 1
            }
        }
        if {!$charged && [regexp {\(([0-9.]+), ([0-9.]+)\)} $entry -> x y]} {
            set best {}
            foreach pair $pairs {
                lassign $pair cell pin
                if {![string match spare_${cluster}_* $cell]} {
                    continue
                }
                set box [[[$block findInst $cell] findITerm $pin] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x)
                                    + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance "$cell/$pin"]
                }
            }
            if {[llength $best]} {
                dict lappend failed [lindex $best 1] "$type near it at ($x, $y)"
            }
        }
    }
}
close $report
puts "spare trial: $violations design rule violations over [dict size $areas] clusters"

# VERDICT
set total [llength [lsort -unique [dict values $owner]]]
dict for {output faults} $failed {
    puts "spare trial: FAIL $output: [join [lsort -unique $faults] {; }]"
}
if {[dict size $failed] || [info exists tie_faults]} {
    flow_fail "[dict size $failed] of $total spare outputs cannot be reached without a violation\
[expr {[info exists tie_faults] ? ", [llength $tie_faults] tie nets open" : ""}]"
}
puts "spare trial: every one of $total spare outputs reached on Metal1 to Metal3, no violation, no open"
