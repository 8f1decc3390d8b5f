# Finishing stage: fill, supply connections, final database and netlist, router checks, extracted timing

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stem $::env(STEM)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
source [file join $flow_dir corners.tcl]
set_thread_count $::env(THREADS)

read_db $::env(DB_IN)
read_corner_libraries
set ::clock_tree_built 1
# A top's port budgets count from the hierarchy's mean, picked on extracted wires (corners.tcl).
set ::flow_reference_parasitics {
    source $::env(RC_TCL)
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
read_flow_sdc $::env(SDC) [file join $out_dir flow.sdc]

# Fill
# The rows were filled before detailed routing. Plain fillers close any gap that repairs left,
# since decap cells placed after routing can come too close to the wires on M1.
set fillers [lsearch -all -inline -glob $kit(fill_cells) FILLER*]
filler_placement $fillers
check_placement -verbose

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Final database
# Written before extraction, which drops the router's patches.
write_db [file join $out_dir $stem.odb]
write_def [file join $out_dir $stem.def]
write_verilog [file join $out_dir $stem.v]

# Router checks
set wiring_faults [check_wiring]
drt::check_drc -output_file [file join $out_dir drc.rpt]
set markers 0
if {[file exists [file join $out_dir drc.rpt]]} {
    set channel [open [file join $out_dir drc.rpt] r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
puts "router violations $markers"
puts "wiring faults $wiring_faults"

# Extracted timing at SS and FF
source $::env(RC_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef [file join $out_dir $stem.spef]
report_design_area
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $out_dir worst_paths.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $out_dir worst_hold.rpt]
