source $env(FLOW_KIT)/kit.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
foreach lef $env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)

# CLUSTERS
# This session writes nothing but the picture. Every standard cell other than the spare cells, every
# row and every signal wire go, and an obstruction square of 60 um marks each cluster, so that the
# clusters stand out at the scale of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        dict lappend boxes $cluster [$inst getBBox]
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
if {![dict size $boxes]} {
    error "picture: no spare cells in $env(LAYOUT_DEF)"
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set marker [[ord::get_db_tech] findLayer TopMetal2]
set half [expr {30 * $dbu}]
dict for {cluster cells} $boxes {
    set x [expr {([tcl::mathfunc::min {*}[lmap box $cells {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $cells {$box xMax}]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $cells {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $cells {$box yMax}]]) / 2}]
    odb::dbObstruction_create $block $marker [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

save_image -resolution $env(LAYOUT_RESOLUTION) $env(LAYOUT_PNG)
puts "picture: [dict size $boxes] spare clusters marked"
