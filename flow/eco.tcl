# ECO stage: last setup and hold misses on the routed database, timed on extracted wires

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
set_dont_use $kit(dont_use)
source $::env(RC_TCL)
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: before"
report_corners

set block [ord::get_db_block]
set setup_margin [setting eco_setup_margin 0]
set hold_margin [setting eco_hold_margin 5]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: worst setup slack $setup_slack, worst hold slack $hold_slack"

# Signal nets in router violations
# The router can leave a few markers where a wire meets a macro's supply pin at its corner.
# Those nets lose their wires and are routed again in this round.
drt::check_drc -output_file [file join $out_dir drc_before.rpt]
set violation_nets {}
set channel [open [file join $out_dir drc_before.rpt]]
foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $violation_nets} { lappend violation_nets $name }
    }
}
close $channel
puts "eco: [llength $violation_nets] signal nets in router violations"

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $violation_nets]} {
    # Cells as they stand
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
    }

    # Repair
    remove_fillers
    global_route -start_incremental
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    }
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    }

    # Only new and resized cells move in legalization.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach name [dict keys $before] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getOrigin] ne [lindex [dict get $before $name] 1]} { lappend changed $inst }
    }
    puts "eco: [llength $changed] cells new, resized or moved"

    # Nets whose pins changed lose their wires and are routed again.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach name $violation_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $nets] nets routed again"
    global_route -end_incremental

    # Fill goes back before the route, as in the routing stage, so that the router sees the
    # decap cells' M1 and clears any wire that they meet.
    filler_placement $kit(fill_cells)
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    lassign [split $layout(signal_layers) -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc [file join $out_dir route_drc.rpt] \
        -verbose 1

    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

# Output drivers
# Every output port must still be driven by its planned buffer or a stronger one, and by no hold
# cell, whatever the repairs did. The stage fails otherwise and writes no database.
if {[info exists layout(output_buffers)]} {
    proc drive_resistance {master pin} {
        tcl::mathfunc::max {*}[lmap port [get_lib_pins */$master/$pin] { get_property $port drive_resistance }]
    }
    proc planned_output_buffer {port} {
        foreach {patterns cell} $::layout(output_buffers) {
            foreach pattern $patterns {
                if {[string match $pattern $port]} { return $cell }
            }
        }
        error "eco: no planned output buffer for $port"
    }
    set output_faults {}
    set output_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        incr output_count
        set planned [planned_output_buffer [$bterm getName]]
        set drivers {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        set master [lmap iterm $drivers { [[$iterm getInst] getMaster] getName }]
        if {[llength $drivers] != 1 || [string match HB* $master]
            || [drive_resistance $master [[[lindex $drivers 0] getMTerm] getName]] > [drive_resistance $planned Y]} {
            lappend output_faults "[$bterm getName] ($master, planned $planned)"
        }
    }
    if {[llength $output_faults]} {
        error "eco: [llength $output_faults] of $output_count output ports are not driven by their planned buffer or a stronger one: [lrange $output_faults 0 9]"
    }
    puts "eco: all $output_count output ports driven by their planned buffer or a stronger one"
}

write_db [file join $out_dir $stem.odb]
write_def [file join $out_dir $stem.def]
write_verilog [file join $out_dir $stem.v]

# Checks and timing after the round
set wiring_faults [check_wiring]
drt::check_drc -output_file [file join $out_dir drc.rpt]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef [file join $out_dir $stem.spef]
puts "eco: after"
report_design_area
report_corners
