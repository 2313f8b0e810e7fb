# SETTINGS
source $env(FLOW_KIT)/kit.tcl
set abstract $env(ABSTRACT_LEF)
set raw $env(ABSTRACT_RAW_LEF)
set work $env(ABSTRACT_WORK)
file mkdir $work
set cell rcu_top
set monitor_size 250.0
set die_margin 20.0
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc microns {box} {
    global dbu
    join [lmap value $box {format %.2f [expr {double($value) / $dbu}]}] " "
}

# Area covered by a list of boxes, counting overlaps once.
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $boxes {
                if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
                    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# DUMMY MONITOR
set dummy [open $work/keepout_monitor.lef w]
puts $dummy "VERSION 5.8 ;
MACRO keepout_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $monitor_size BY $monitor_size ;
  SYMMETRY X Y ;
END keepout_monitor
END LIBRARY"
close $dummy

# Each abstract is read from a copy with a name of its own, because a library takes the name of its
# file and a second library of the same name is dropped. The router's abstract becomes another cell,
# so that both can be read into one database.
file copy -force $abstract $work/abstract_checked.lef
set source [open $raw]
set raw_text [read $source]
close $source
set raw_copy [open $work/abstract_router.lef w]
puts -nonewline $raw_copy [regsub -all -line "^(MACRO|END)(\\s+)$cell\\s*$" $raw_text "\\1\\2${cell}_router"]
close $raw_copy

# LIBRARIES
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $work/abstract_checked.lef
read_lef $work/abstract_router.lef
read_lef $work/keepout_monitor.lef
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_master [$db findMaster $cell]
set raw_master [$db findMaster ${cell}_router]
set monitor_master [$db findMaster keepout_monitor]
if {$top_master eq "NULL"} {
    error "check_abstract: no $cell in $abstract"
}
if {$raw_master eq "NULL"} {
    error "check_abstract: no $cell in $raw"
}
if {$monitor_master eq "NULL"} {
    error "check_abstract: the monitor was not read"
}
set width [$top_master getWidth]
set height [$top_master getHeight]
set outline [list 0 0 $width $height]
puts "abstract $cell [microns $outline] um from $abstract"

# CHIP
# A die a little larger than the block holds the block at the origin and the monitor flush with the
# block's northeast corner.
set chip [odb::dbChip_create $db [ord::get_db_tech]]
set block [odb::dbBlock_create $chip abstract_chip]
set top [odb::dbInst_create $block $top_master u_top]
set monitor [odb::dbInst_create $block $monitor_master u_monitor]
set die_width [expr {double($width) / $dbu + $die_margin}]
set die_height [expr {double($height) / $dbu + $die_margin}]
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

$top setOrient R0
$top setLocation 0 0
$top setPlacementStatus FIRM
$monitor setOrient R0
$monitor setLocation [expr {$width - [$monitor_master getWidth]}] [expr {$height - [$monitor_master getHeight]}]
$monitor setPlacementStatus FIRM
set monitor_box [box_of [$monitor getBBox]]
puts "abstract monitor [microns $monitor_box] um"

# PLACEMENT CHECK
# The placement check takes a block's OVERLAP obstructions as its footprint, and its outline when
# it has none.
if {[catch {check_placement -verbose -report_file_name $work/placement.json} message]} {
    fail "the placement check finds the monitor overlapping the block ($message)"
} else {
    puts "abstract placement check passes"
}

# OBSTRUCTIONS UNDER THE MONITOR
# The placement check reads no routing obstructions, so every obstruction is held to the monitor.
set obstructions {}
set overlap_boxes {}
foreach shape [$top_master getObstructions] {
    set box [box_of $shape]
    if {[$shape isVia]} {
        set name [[$shape getTechVia] getName]
        set type VIA
    } else {
        set name [[$shape getTechLayer] getName]
        set type [[$shape getTechLayer] getType]
    }
    dict lappend obstructions $name $box
    if {$type eq "OVERLAP"} {
        lappend overlap_boxes $box
    }
    if {[overlaps $box $monitor_box]} {
        fail "$name obstruction [microns $box] um lies under the monitor"
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set boxes [expr {[dict exists $obstructions [$layer getName]] ? [dict get $obstructions [$layer getName]] : {}}]
    puts [format "abstract %-10s %3d obstructions over %.0f um2" [$layer getName] [llength $boxes] \
        [expr {[union_area $boxes] / $dbu / $dbu}]]
}

# The OVERLAP obstructions must cover the block less the monitor, or a chip placer could put cells
# into the block elsewhere.
set wanted [expr {double($width) * $height - double([$monitor_master getWidth]) * [$monitor_master getHeight]}]
set covered [union_area $overlap_boxes]
puts [format "abstract OVERLAP    %3d obstructions over %.0f um2 of %.0f um2 outside the monitor" \
    [llength $overlap_boxes] [expr {$covered / $dbu / $dbu}] [expr {$wanted / $dbu / $dbu}]]
if {![llength $overlap_boxes]} {
    fail "no OVERLAP obstruction, so a chip placer takes the whole outline"
} elseif {abs($covered - $wanted) > 1} {
    fail "the OVERLAP obstructions do not cover the block less the monitor"
}
foreach box $overlap_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        fail "OVERLAP obstruction [microns $box] um reaches outside the block"
    }
}

# PINS AGAINST THE ROUTER'S ABSTRACT
proc pin_shapes {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend shapes [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
            }
        }
        dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    return $pins
}
set pins [pin_shapes $top_master]
set raw_pins [pin_shapes $raw_master]
if {[$raw_master getWidth] != $width || [$raw_master getHeight] != $height} {
    fail "the outline differs from the router's abstract"
}
dict for {name pin} $raw_pins {
    if {![dict exists $pins $name]} {
        fail "pin $name is missing"
    } elseif {[dict get $pins $name] ne $pin} {
        fail "pin $name differs from the router's abstract"
    }
}
dict for {name pin} $pins {
    if {![dict exists $raw_pins $name]} {
        fail "pin $name is not in the router's abstract"
    }
    foreach shape [lindex $pin 2] {
        if {[overlaps [lrange $shape 1 4] $monitor_box]} {
            fail "pin $name has a [lindex $shape 0] shape under the monitor"
        }
    }
}
set shape_count [tcl::mathop::+ {*}[lmap {name pin} $pins {llength [lindex $pin 2]}]]
puts "abstract pins [dict size $pins] with $shape_count shapes, compared with $raw"

# RESULT
if {[llength $failures]} {
    puts "abstract check: FAIL ([llength $failures])"
    exit 1
}
puts "abstract check: PASS"
