source $env(FLOW_KIT)/kit.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
if {[info exists env(LAYOUT_LEFS)]} {
    foreach lef $env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
read_def $env(LAYOUT_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
set resolution 1.0
if {[info exists env(LAYOUT_RESOLUTION)]} {
    set resolution $env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $env(LAYOUT_PNG)
