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

# Staging fences
# At the top each staging FIFO stays over its partition's bo_* pins during global placement, in a
# fence of the strip's height. Synthesis keeps only the registers' names, so a cell of logic joins
# the fence of the one FIFO whose registers and partition outputs feed it through logic. Logic that
# merges two FIFOs stays free, and the framer's registers count for none. The fences go before
# repair, because repair and clock buffers join no group and legalization would push them out.
proc fence_of_name {name} {
    if {[regexp {^u_stage([0-9]+)\.} $name -> branch]} { return $branch }
    if {[regexp {^g_stage_gate\[([0-9]+)\]} $name -> branch]} { return $branch }
    return ""
}

proc fence_of_logic {inst} {
    set owners {}
    set seen [dict create $inst 1]
    set pending [list $inst]
    while {[llength $pending] && [dict size $seen] < 64} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock]} {
                    if {[string match bo_* [[$driver getMTerm] getName]]} {
                        regexp {([0-9]+)$} [$source getName] -> branch
                        lappend owners $branch
                    }
                } elseif {[$master isSequential]} {
                    set branch [fence_of_name [$source getName]]
                    if {$branch ne ""} { lappend owners $branch }
                } elseif {![dict exists $seen $source]} {
                    dict set seen $source 1
                    lappend pending $source
                }
            }
        }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] == 1} { return [lindex $owners 0] }
    return ""
}

set fences {}
if {[info exists layout(stage_fence_width)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set half_width [expr {round($layout(stage_fence_width) * $dbu / 2.0)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $layout(partition)} continue
        regexp {([0-9]+)$} [$inst getName] -> branch
        set pins_x {}
        foreach iterm [$inst getITerms] {
            if {[string match bo_* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        set center [expr {round([tcl::mathop::+ {*}$pins_x] / double([llength $pins_x]))}]
        set x0 [expr {max($center - $half_width, [$core xMin])}]
        set x1 [expr {min($center + $half_width, [$core xMax])}]
        set y0 [expr {[[$inst getBBox] yMax] + $row_height}]
        set region [odb::dbRegion_create $block stage_fence_$branch]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 [$core yMax]
        dict set fences $branch [odb::dbGroup_create $region stage_fence_$branch]
        puts [format "place: fence of branch %s at x %.2f to %.2f um" $branch [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set branch [fence_of_name [$inst getName]]
        if {$branch eq "" && ![$master isSequential]} {
            set branch [fence_of_logic $inst]
        }
        if {$branch ne ""} {
            [dict get $fences $branch] addInst $inst
        }
    }
    dict for {branch group} $fences {
        puts "place: fence of branch $branch holds [llength [$group getInsts]] cells"
    }
}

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

# Planned output buffers
# Each output port's buffer becomes the cell that the settings plan for its wire, and the buffer
# and its port net are kept from repair. Left free, the timed placement sizes them down to the
# weakest buffer that the kit allows, because a port's own load is light and its setup slack wide.
proc planned_output_buffer {port} {
    foreach {patterns cell} $::layout(output_buffers) {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $cell }
        }
    }
    error "place: no planned output buffer for $port"
}

if {[info exists layout(output_buffers)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set output_master [[ord::get_db] findMaster [planned_output_buffer [$bterm getName]]]
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getInst] swapMaster $output_master
            [$iterm getInst] setDoNotTouch 1
        }
        [$bterm getNet] setDoNotTouch 1
    }
}

# Nets held from the timed placement's repair
# The timed placement buffers and sizes nets while cells are still far from their places, and
# keeps what it put in. A level's settings can name nets, or the driver pins of nets, that it must
# leave alone. They are held only for that step and get their repair after placement, from the
# final places. A pattern that matches nothing stops the stage.
set held_nets {}
if {[info exists layout(place_held_nets)]} {
    foreach pattern $layout(place_held_nets) {
        set nets [get_nets -quiet $pattern]
        if {![llength $nets]} { error "place: no net matches $pattern" }
        lappend held_nets {*}$nets
    }
}
if {[info exists layout(place_held_drivers)]} {
    foreach pattern $layout(place_held_drivers) {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "place: no pin matches $pattern" }
        lappend held_nets {*}[get_nets -of_objects $pins]
    }
}
if {[llength $held_nets]} {
    puts "place: [llength $held_nets] nets held from the timed placement's repair"
    set_dont_touch $held_nets
}

# Timed placement
global_placement -timing_driven -density $layout(place_density) -skip_initial_place
if {[llength $held_nets]} {
    unset_dont_touch $held_nets
}
dict for {branch group} $fences {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Output buffers at their pins, and the ring's return
# At the top each output buffer is moved next to its pin, and the long runs that the settings
# name get planned repeaters before repair sees them (flow/long_wires.tcl).
if {[info exists layout(output_buffers_at_pins)]} {
    source [file join $flow_dir long_wires.tcl]
}
estimate_parasitics -placement

# Repair at SS
# scan_en is held at 0 by case analysis in the functional mode, so -case_ports is needed for it
# to get its buffer tree at all.
set_opt_config -default_max_fanout $layout(max_fanout)
set_max_fanout $layout(max_fanout) [current_design]
repair_design -case_ports
repair_timing -setup -setup_margin $layout(place_setup_margin)

# Spare cells of the top go in after repair, so that no repair sees them, and stay where the first
# legalization puts them (flow/spare_cells.tcl).
if {[info exists layout(spare_clusters)]} {
    source [file join $flow_dir spare_cells.tcl]
}
detailed_placement
if {[info exists layout(spare_clusters)]} {
    fix_spare_cells
}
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
