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

# NEW CELLS AND THEIR NETS
set block [ord::get_db_block]
set cells {}
set nets {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
if {![llength $cells]} {
    error "picture: no cells of the alarm ECO in $env(LAYOUT_DEF)"
}

# AREA
# The box around every pin of those nets, with a margin of 5 um.
set dbu [$block getDbUnitsPerMicron]
set boxes {}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [lmap value [list $x0 $y0 $x1 $y1] margin {-5 -5 5 5} {expr {$value / double($dbu) + $margin}}]

# DISPLAY
# Every other net loses its wires in this session, which writes nothing but the picture, so that
# the wires of the ECO stand out among the cells.
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area $area -resolution 0.1 $env(LAYOUT_PNG)
puts "picture: [llength $cells] cells and [dict size $nets] nets in ([join $area {, }]) um"
