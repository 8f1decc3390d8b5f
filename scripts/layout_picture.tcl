# Layout picture from a DEF, for the README (openroad -gui under QT_QPA_PLATFORM=offscreen)

source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# Cells, macros and pins, without tracks, wires or the grid
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 600}]
set view {
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
}
append view "\nsave_image -width $width $::env(IMAGE)\n"
gui::show $view false
