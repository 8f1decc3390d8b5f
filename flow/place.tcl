# Placement stage: first placement, scan stitch, timed placement, repair at SS, legalization

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
set_thread_count $::env(THREADS)

# Design at the slow corner
read_db $::env(DB_IN)
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_SS_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {$layout(kind) eq "top"} {
    read_liberty $::env(PARTITION_LIB)
}
read_sdc $::env(SDC)
set_dont_use $kit(dont_use)
source $::env(RC_TCL)
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)

# First placement, for the stitch
global_placement -density $layout(place_density) -skip_io
source [file join $flow_dir scan_stitch.tcl]

# The constraints cut the scan ports' setup paths only once the chains reach them, so they are
# read again behind the stitch.
read_sdc $::env(SDC)

# Port buffers
# At the top these are the input buffers of the south strip. In a partition they give each
# port one known pin load and drive for the timing model.
buffer_ports -inputs -outputs -buffer_cell $kit(port_buffer)

# Output buffers of a partition
# Each output port's buffer becomes the planned cell, and the buffer and its port net are kept from
# repair. Left free, the timed placement sizes them down to the weakest buffer that the kit allows,
# because the port's own load is light and its setup slack wide.
if {[info exists layout(output_buffer)]} {
    set output_master [[ord::get_db] findMaster $layout(output_buffer)]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getInst] swapMaster $output_master
            [$iterm getInst] setDoNotTouch 1
        }
        [$bterm getNet] setDoNotTouch 1
    }
}

# Timed placement
global_placement -timing_driven -density $layout(place_density) -skip_initial_place
estimate_parasitics -placement

# Repair at SS
# scan_en is held at 0 by case analysis in the functional mode, so -case_ports is needed for it
# to get its buffer tree at all.
set_opt_config -default_max_fanout $layout(max_fanout)
set_max_fanout $layout(max_fanout) [current_design]
repair_design -case_ports
repair_timing -setup -setup_margin $layout(place_setup_margin)
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $out_dir worst_paths.rpt]
report_checks -path_delay max -format end -group_path_count 50 > [file join $out_dir endpoints.rpt]

write_db [file join $out_dir place.odb]
write_def [file join $out_dir place.def]
write_verilog [file join $out_dir place.v]
