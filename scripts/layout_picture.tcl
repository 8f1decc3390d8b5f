# Layout picture from a DEF, for the README (openroad -gui under QT_QPA_PLATFORM=offscreen)

source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
set partition_masters {}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
    set libraries [[ord::get_db] getLibs]
    read_lef $::env(PARTITION_LEF)
    foreach library [[ord::get_db] getLibs] {
        if {$library ni $libraries} {
            foreach master [$library getMasters] {
                lappend partition_masters [$master getName]
            }
        }
    }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
        lappend partitions $inst
    }
}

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

if {[llength $partitions] == 0} {
    append view "\nsave_image -width $width $::env(IMAGE)\n"
} else {
    # Module groups of the top's own cells: name, highlight group, instance patterns
    # The first group whose pattern matches takes the cell. The display has eight highlight
    # groups, so the arbiter is drawn with the framer that holds it.
    set groups {
        {staging FIFOs} 0 {u_stage*}
        {spare cells} 4 {spare_*}
        {framer} 2 {u_framer.* u_core_reset_sync.*}
        {stream slice} 3 {u_stream_slice.*}
        {ring node} 6 {u_ring_node.* u_ring_reset_sync.*}
        {clock tree} 1 {clkbuf_* core_clk_trunk_buffer_* core_clk_delay_buffer_* clockgate* g_stage_gate*}
        {repair} 7 {load_slew* hold* rebuffer* fanout* max_length*}
        {planned} 5 {input* output* long_wire*}
    }
    # Legend colours of highlight groups 0 to 7, lighter than the GUI's own where those are too
    # dark to read on black
    set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #00a000 #c040c0 #4060ff}
    set module_groups {0 2 3 6}
    set repair_group 7

    # Used spares
    # A change in metal only uses a spare by driving an input from logic instead of its cluster's
    # tie cell. The display has no ninth highlight group, so each used spare is marked by a label
    # in a colour of its own, and the category joins the legend only where there is one.
    proc used_spare {inst} {
        if {![string match spare_* [$inst getName]] || [regexp {^spare_.+_tie_[0-9]+$} [$inst getName]]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return 1
                }
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![regexp {^spare_.+_tie_[0-9]+$} [[$other getInst] getName]]} {
                    return 1
                }
            }
        }
        return 0
    }
    set used_label {used spares}
    set used_colour #ff8000

    set queue {}
    set used_marks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        if {[used_spare $inst]} {
            set used($inst) 1
            set box [$inst getBBox]
            lappend used_marks [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            continue
        }
        foreach {label group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group_of($inst) $group
                    break
                }
            }
            if {[info exists group_of($inst)]} {
                break
            }
        }
        if {[info exists group_of($inst)] && $group_of($inst) in $module_groups} {
            set origin($inst) $group_of($inst)
            lappend queue $inst
        }
    }
    set named [array size group_of]

    # Synthesis leaves many gates unnamed. Each one takes the group of the nearest named register
    # over signal nets, passing through repair buffers. Wide nets (resets, scan enable) are
    # skipped because they join every group.
    set reached 0
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set next [$other getInst]
                if {[info exists origin($next)] || [info exists used($next)] || [[$next getMaster] getType] ne "CORE"} {
                    continue
                }
                if {[info exists group_of($next)] && $group_of($next) != $repair_group} {
                    continue
                }
                set origin($next) $origin($inst)
                if {![info exists group_of($next)]} {
                    set group_of($next) $origin($inst)
                    incr reached
                }
                lappend queue $next
            }
        }
    }
    puts "picture: [llength $partitions] partitions, $named cells in groups by name, $reached by connection,\
        [expr {[llength $used_marks] / 2}] used spares"

    # Partition row and strips
    set die [$block getDieArea]
    set die_x0 [expr {[$die xMin] / double($dbu)}]
    set die_x1 [expr {[$die xMax] / double($dbu)}]
    set die_y0 [expr {[$die yMin] / double($dbu)}]
    set die_y1 [expr {[$die yMax] / double($dbu)}]
    set row_y0 $die_y1
    set row_y1 $die_y0
    set centres {}
    foreach inst $partitions {
        set box [$inst getBBox]
        set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
        set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    # The strip labels stand a quarter pitch east of the first partition's centre, clear of the
    # spare clusters beside the ring node and in the gap after the first staging FIFO.
    set centres [lsort -real $centres]
    set west [expr {[lindex $centres 0] + ([lindex $centres 1] - [lindex $centres 0]) / 4.0}]
    set labels [list \
        $west [expr {($row_y1 + $die_y1) / 2.0}] "north strip" white \
        $west [expr {($die_y0 + $row_y0) / 2.0}] "south strip" white]

    # Legend in a band below the die
    set text_size [expr {max(8, $width / 100)}]
    set band [expr {2.5 * $text_size * ($die_x1 - $die_x0) / $width}]
    set legend {}
    foreach {label group patterns} $groups {
        lappend legend $label [lindex $group_colours $group]
    }
    if {[llength $used_marks] > 0} {
        lappend legend $used_label $used_colour
    }
    set pitch [expr {($die_x1 - $die_x0) / ([llength $legend] / 2)}]
    set x [expr {$die_x0 + $pitch / 2.0}]
    foreach {label colour} $legend {
        lappend labels $x [expr {$die_y0 - $band / 2.0}] $label $colour
        set x [expr {$x + $pitch}]
    }
    set mark_size [expr {max(4, $text_size / 2)}]

    # Layers are hidden, because the partitions' obstructions would cover the channels, so a
    # partition stands as its outline and name.
    append view {
        gui::set_display_controls "Layers/*" visible false
        foreach inst [array names group_of] {
            gui::highlight_inst [$inst getName] $group_of($inst)
        }
        foreach {x y text colour} $labels {
            add_label -position [list $x $y] -color $colour -size $text_size $text
        }
        foreach {x y} $used_marks {
            add_label -position [list $x $y] -color $used_colour -size $mark_size "\u25a0"
        }
    }
    append view "\nsave_image -area {$die_x0 [expr {$die_y0 - $band}] $die_x1 $die_y1} -width $width $::env(IMAGE)\n"

    # Middle of the north strip, where the framer and the clock trunk stand
    if {[info exists ::env(ZOOM_IMAGE)]} {
        set zoom_x0 [expr {$die_x0 + 0.3 * ($die_x1 - $die_x0)}]
        set zoom_x1 [expr {$die_x0 + 0.7 * ($die_x1 - $die_x0)}]
        append view "\nsave_image -area {$zoom_x0 [expr {$row_y1 - 2.0}] $zoom_x1 $die_y1}" \
            " -width [expr {2 * $width}] $::env(ZOOM_IMAGE)\n"
    }
}
gui::show $view false
