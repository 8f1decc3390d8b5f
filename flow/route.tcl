# Routing stage: global route, repair on its estimates, detailed route

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
source [file join $flow_dir corners.tcl]
set_thread_count $::env(THREADS)

read_db $::env(DB_IN)

# The router's own settings for this level, kept with the tool
set route_hold_options {}
set router_settings [file join $flow_dir .. tools route_$level.tcl]
if {[file exists $router_settings]} {
    source $router_settings
}

read_corner_libraries
set ::clock_tree_built 1
read_flow_sdc $::env(SDC) [file join $out_dir flow.sdc]
set_dont_use $kit(dont_use)
source $::env(RC_TCL)
set_wire_rc -clock -layer [lindex [split $layout(clock_layers) -] end]

# Layers
# Signals stay on the partition's own layers, and the grid above them belongs to the top.
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)
foreach {layer adjustment} [setting route_adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.20}] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# It stops with an error on overflow, which is the stage's check.
global_route -congestion_iterations 100 -congestion_report_file [file join $out_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_corners

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting route_setup_margin 10]
repair_timing -hold -hold_margin [setting route_hold_margin 10] {*}$route_hold_options
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "global route, after repair"
report_corners
report_checks -path_delay max -format end -group_path_count 50 > [file join $out_dir endpoints.rpt]
write_db [file join $out_dir global_route.odb]

# Fill
# Decap cells carry M1 inside, so the rows are filled before detailed routing and the router
# keeps its wires clear of them. Later stages fill what is left with plain fillers.
filler_placement $kit(fill_cells)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Detailed route
lassign [split $layout(signal_layers) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc [file join $out_dir route_drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1
check_wiring

write_db [file join $out_dir route.odb]
write_def [file join $out_dir route.def]
