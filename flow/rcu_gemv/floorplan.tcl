# CELL AREA AFTER SCAN
# The flip-flops are swapped for their scan twins in the next stage, so they count here at the
# twins' size.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $kit(scan_twins) [$master getName]]} {
        set master [$db findMaster [dict get $kit(scan_twins) [$master getName]]]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds the macros and leaves the cells flow(utilization) of the rest, at flow(aspect)
# width over height. Height and width are rounded up to whole rows and sites, and the die keeps
# one row and eight sites of margin for the pins. A fixed flow(core_size) takes the place of the
# computed core.
foreach library [$db getLibs] {
    set site [$library findSite $kit(site)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$cell_area / $flow(utilization) + $macro_area}]
set core_height [expr {ceil(sqrt($core_area / $flow(aspect)) / $row_height) * $row_height}]
set core_width [expr {ceil($flow(aspect) * $core_height / $site_width) * $site_width}]
if {[info exists flow(core_size)]} {
    lassign $flow(core_size) core_width core_height
}
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit(tracks)

set plan [open $flow(reports)/floorplan_outline.txt w]
puts $plan [format "flip-flops (scan)     %d" $flops]
puts $plan [format "cell area after scan  %.0f um2" $cell_area]
puts $plan [format "macro area            %.0f um2" $macro_area]
puts $plan [format "core                  %.2f x %.2f um" $core_width $core_height]
puts $plan [format "die                   %.2f x %.2f um" $die_width $die_height]
puts $plan [format "utilization           %.1f %%" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# MEMORIES
# Weight memory A (lanes 0 to 7) lies on the north edge with its pin edge facing south, and B
# (lanes 8 to 15) on the south edge facing north. Both are flush with the west edge, where the
# signal pins enter. The pins of these memories are all on the bottom edge of their LEF, so A
# stays upright and B is mirrored.
set halo 12.0
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [flow_macros] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

set weights [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set checksums [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist]
if {[llength $weights] != 2 || [llength $checksums] != 1} {
    flow_fail "expected two weight memories and one checksum memory"
}
foreach inst $weights {
    if {[string match *weight_a* [$inst getName]]} {
        set weight_a $inst
    } elseif {[string match *weight_b* [$inst getName]]} {
        set weight_b $inst
    }
}
set checksum [lindex $checksums 0]

lassign [macro_size $weight_a] weight_width weight_height
set weight_a_bottom [expr {$core_top - $weight_height}]
place_macro -macro_name [$weight_a getName] -location [list $core_left $weight_a_bottom] \
    -orientation R0 -exact
place_macro -macro_name [$weight_b getName] -location [list $core_left $core_bottom] \
    -orientation MX -exact

# The checksum memory goes beside B, facing north, where the width allows it. Otherwise it stands
# at the east end of the band under A, facing south. With the first synthesis, 175,924 um2 of
# cells after scan and 345,514 um2 of memories give a core of 902.88 x 752.22 um and a band of
# 370 um between the weight memories. Beside B the memory needs 784.48 + 236.8 um and two halos,
# 1,045 um of width, which at 1.2:1 would leave the cells 31% of the free area, so it stands in
# the band.
lassign [macro_size $checksum] checksum_width checksum_height
set checksum_left [snap_down [expr {$core_right - $checksum_width}] $core_left $site_width]
if {$checksum_left - $halo >= $core_left + $weight_width + $halo} {
    set checksum_place beside_b
    place_macro -macro_name [$checksum getName] -location [list $checksum_left $core_bottom] \
        -orientation MX -exact
} else {
    set checksum_place band_east
    set checksum_bottom [snap_down [expr {$weight_a_bottom - 2 * $halo - $checksum_height}] \
        $core_bottom $row_height]
    place_macro -macro_name [$checksum getName] -location [list $checksum_left $checksum_bottom] \
        -orientation R0 -exact
}
puts $plan "checksum memory       $checksum_place"
close $plan

foreach inst [flow_macros] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# All signal pins lie on the west edge between the two weight memories, on Metal3 and Metal5.
set band_bottom [expr {$core_bottom + $weight_height + $halo}]
set band_top [expr {$weight_a_bottom - $halo}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2} \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:0-[format %.2f $band_bottom] \
    -exclude left:[format %.2f $band_top]-[format %.2f $die_height]
