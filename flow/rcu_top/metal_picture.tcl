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

# FIX CELLS AND WIRES
# This session writes nothing but the picture. Only the used spare cells, the term's registers and
# the fix's nets keep their wires; every other wire, the supply grid and the fill go, so that the new branches
# stand out against the cells around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set nets {}
set file [open $env(FIX_LIST)]
while {[gets $file line] >= 0} {
    set line [split $line]
    switch [lindex $line 0] {
        cell {
            lappend cells [lindex $line 1]
        }
        net {
            lappend nets [lindex $line 1]
        }
    }
}
close $file
if {![llength $cells] || ![llength $nets]} {
    error "picture: no cells or nets in $env(FIX_LIST)"
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    } elseif {[$net getName] ni $nets && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

lassign {} xmin ymin xmax ymax
set found {}
foreach net [$block getNets] {
    if {[$net getName] in $nets} {
        lappend found $net
    }
}
if {[llength $found] != [llength $nets]} {
    error "picture: [llength $found] of the fix's [llength $nets] nets found"
}
foreach iterm [concat {*}[lmap net $found {$net getITerms}]] {
    set box [[$iterm getInst] getBBox]
    set xmin [expr {$xmin eq {} ? [$box xMin] : min($xmin, [$box xMin])}]
    set ymin [expr {$ymin eq {} ? [$box yMin] : min($ymin, [$box yMin])}]
    set xmax [expr {$xmax eq {} ? [$box xMax] : max($xmax, [$box xMax])}]
    set ymax [expr {$ymax eq {} ? [$box yMax] : max($ymax, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] [expr {$ymax + $margin}]] {
    expr {$value / double($dbu)}
}]

gui::set_display_controls "Instances/StdCells/Physical/*" visible false
foreach name $cells {
    gui::select [$block findInst $name]
}
save_image -area $area -width 1200 $env(LAYOUT_PNG)
puts [format "picture: %d cells and %d nets of the fix, area %.1f %.1f %.1f %.1f um" [llength $cells] [llength $nets] {*}$area]
