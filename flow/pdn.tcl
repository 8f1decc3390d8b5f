# Power grid stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
set_thread_count $::env(THREADS)

read_db $::env(DB_IN)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. Each strap layer is joined to the one below it.
# Vias to M7 and above get cut pitches of their own, because pdngen's default arrays there
# break the via spacing rules of the deck.
set cut_pitches {
    M6-M7 {0.34 0.08}
    M7-M8 0.114
    M8-M9 0.114
}
define_pdn_grid -name core -voltage_domains CORE -pins $layout(grid_pins)
foreach layer $layout(grid_rails) {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $layout(grid_straps) {
    if {$layer eq "M5"} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    } else {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
    }
}
set layers [concat $layout(grid_rails) [lmap {layer width spacing pitch offset} $layout(grid_straps) { set layer }]]
for {set index 1} {$index < [llength $layers]} {incr index} {
    set lower [lindex $layers [expr {$index - 1}]]
    set upper [lindex $layers $index]
    if {[dict exists $cut_pitches $lower-$upper]} {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower-$upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# Macro grids
# The straps above each macro reach its supply pins through vias only. A partition's SRAMs
# have their pins on M4 under the M5 straps, and the top joins each partition's M7 pins from M8.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
set macro_lower [lindex $layout(grid_macro_layers) 0]
set macro_upper [lindex $layout(grid_macro_layers) 1]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $layout(grid_macro_halo)
if {[dict exists $cut_pitches $macro_lower-$macro_upper]} {
    add_pdn_connect -grid macros -layers $layout(grid_macro_layers) -cut_pitch [dict get $cut_pitches $macro_lower-$macro_upper]
} else {
    add_pdn_connect -grid macros -layers $layout(grid_macro_layers)
}
if {[info exists layout(grid_macro_straps)]} {
    lassign $layout(grid_macro_straps) layer width spacing pitch offset
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid macros -layers $layout(grid_macro_up)
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $out_dir pdn.odb]
write_def [file join $out_dir pdn.def]
