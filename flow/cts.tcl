# Clock tree stage: root gate at the clock pin, trees, SRAM clocks on the register tree, repair at SS and FF

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
source [file join $flow_dir corners.tcl]
set_thread_count $::env(THREADS)

read_db $::env(DB_IN)
read_corner_libraries
read_flow_sdc $::env(SDC) [file join $out_dir flow.sdc]
set_dont_use $kit(dont_use)
source $::env(RC_TCL)
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)

# The platform's clock wire estimate has over twice the resistance of M5, where the tree's long
# runs go, so clock wires are estimated as M5.
set_wire_rc -clock -layer [lindex [split $layout(clock_layers) -] end]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root gates
# A gate that stops a whole branch (u_gate in the partition) stands right behind the clock pin
# that feeds it, so that the gated tree starts at the pin and the free-running stub stays short.
set root_gates [setting clock_root_gates {u_gate.*}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(clock_gates)} continue
    set matched 0
    foreach pattern $root_gates {
        if {[string match $pattern [$inst getName]]} { set matched 1 }
    }
    if {!$matched} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port ""
    foreach bterm [$clock_net getBTerms] { set port $bterm }
    if {$port eq ""} continue
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$core yMax] - 2 * $row_height}]
    if {[$pin_box yMax] < [$core yMin]} { set y [expr {[$core yMin] + $row_height}] }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "cts: root gate [$inst getName] placed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] behind [$port getName]"
}
detailed_placement

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net for the build and join the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq [setting partition ""]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        lappend macro_clocks $iterm [$net getName]
        $iterm disconnect
    }
}

# Partition clock pins
# At the top the partitions' core clock pins leave the clock net for the build. They get a trunk
# of their own after it, and the top's tree is then delayed to the partitions' registers.
set trunk_pins {}
set trunk_clock [setting trunk_clock ""]
if {$trunk_clock ne ""} {
    set trunk_root_net [$block findNet $trunk_clock]
    foreach iterm [$trunk_root_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq [setting partition ""]} {
            lappend trunk_pins $iterm
            $iterm disconnect
        }
    }
}

# Trees
# Both clocks get their own tree. The skew bound holds the tree inside the partition's share of
# the block's skew, and clock pins are aimed at the slew limit with the slow corner's cells.
set_cts_config -buf_list $kit(clock_buffers)
clock_tree_synthesis \
    -buf_list $kit(clock_buffers) \
    -max_skew [setting clock_max_skew 40] \
    -max_slew [setting clock_max_slew 60] \
    -no_inverters

# Macro clock pins on leaf buffers of their own
# An SRAM clock pin loads a leaf about as much as fifty flops, and the output queue's two pins on
# a leaf of 37 flops took their slew to 76 ps at TT against the limit of 60. Each SRAM therefore
# gets the strongest clock buffer beside its clock pins, fed from the net that feeds the leaf
# buffer nearest to them, so that its clock arrives at the depth of its neighbours' leaves.
set clock_cells [concat $kit(clock_buffers) $kit(clock_inverters)]
set macro_buffer [$db findMaster [setting clock_macro_leaf_buffer BUFx12f_ASAP7_75t_L]]
set macro_leaves {}
foreach {iterm net_name} $macro_clocks {
    set root [$block findNet $net_name]
    set pending [list $root]
    set leaves {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master getName] in $clock_cells} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$master isSequential]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} { lappend leaves $net }
    }
    set inst [$iterm getInst]
    set key [list [$inst getName] $net_name]
    if {![dict exists $macro_leaves $key]} {
        set box [[$iterm getMTerm] getBBox]
        lassign [$inst getOrigin] origin_x origin_y
        set pin_x [expr {$origin_x + [$box xMin]}]
        set pin_y [expr {$origin_y + [$box yMin]}]
        set feed $root
        set best_distance inf
        foreach net $leaves {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [[$driver getInst] getOrigin] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
                    }
                }
            }
        }
        set index [dict size $macro_leaves]
        set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
        set leaf [odb::dbNet_create $block clknet_macro_$index]
        $leaf setSigType CLOCK
        foreach terminal [$buffer getITerms] {
            if {[$terminal isInputSignal]} { $terminal connect $feed }
            if {[$terminal isOutputSignal]} { $terminal connect $leaf }
        }
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        dict set macro_leaves $key $leaf
        puts "cts: [$buffer getName] on [$feed getName] for [$inst getName]"
    }
    $iterm connect [dict get $macro_leaves $key]
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] joins [[dict get $macro_leaves $key] getName]"
}

# Partition trunk
# A binary tree of clock buffers in the north strip, each over the middle of the two branches
# that it drives, so that every partition pin sees the same cells and nearly the same wire.
if {[llength $trunk_pins]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set trunk_y [expr {[[[lindex $trunk_pins 0] getBBox] yMax] + [setting trunk_rise 2] * $row_height}]
    set nodes {}
    foreach iterm $trunk_pins {
        set box [$iterm getBBox]
        lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
    set nodes [lsort -integer -index 0 $nodes]
    set level 0
    set trunk_cells {}
    while {[llength $nodes] > 1} {
        set master [$db findMaster [lindex [setting trunk_buffers {BUFx12f_ASAP7_75t_L}] $level]]
        set parents {}
        set index 0
        foreach {left right} $nodes {
            set buffer [odb::dbInst_create $block $master "${trunk_clock}_trunk_buffer_${level}_$index"]
            set net [odb::dbNet_create $block "${trunk_clock}_trunk_${level}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            [lindex $left 1] connect $net
            [lindex $right 1] connect $net
            set x [expr {([lindex $left 0] + [lindex $right 0]) / 2 - [$master getWidth] / 2}]
            $buffer setLocation $x $trunk_y
            $buffer setPlacementStatus PLACED
            lappend parents [list [expr {$x + [$master getWidth] / 2}] [$buffer findITerm A]]
            lappend trunk_cells $buffer
            incr index
        }
        set nodes $parents
        incr level
    }
    [lindex $nodes 0 1] connect $trunk_root_net
    puts "cts: trunk of [llength $trunk_cells] buffers to [llength $trunk_pins] partition clock pins"
}

# Chains along the tree
# Placement stitched the chains by location, before there were leaves. Where the level asks for it,
# they are stitched again in the order of the tree, so that a link joins two flops of one leaf
# buffer and carries almost none of the skew between leaves.
if {[setting scan_order_tree 0]} {
    set stitch_order clock_tree
    source [file join $flow_dir scan_stitch.tcl]
}

# Constraints behind the tree
# Port budgets count from the registers' mean clock arrival once the tree stands. The flow's
# constraints are written again, because their extra output hold can take its reference only now.
set ::clock_tree_built 1
read_flow_sdc $::env(SDC) [file join $out_dir flow.sdc]
estimate_parasitics -placement

# Top leaves
# A chain of clock buffers goes in ahead of the top's own tree until the mean arrival at its
# registers reaches the mean arrival at the partition pins plus the partitions' own mean
# register latency, so that the top's registers and the partitions' registers share one mean.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Late arrival at one corner, for the log
proc mean_arrival_at {pins scene} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            error "cts: no arrival at [get_full_name $pin] in $scene"
        }
        set total [expr {$total + $late}]
    }
    return [expr {$total / [llength $pins]}]
}

# Loads of the clock's root net, the trunk aside
proc root_loads {net skipped} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skipped} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $loads
}

# The partition's latency is measured behind an ideal edge at its clock pin, but the trunk's edge
# there is slow, and the partition's first buffer sits behind a long wire. Its timing model holds
# that slope in the clock-to-output arcs, so the latency is taken again at the trunk's slew as
# the difference between an arc at that slew and at an ideal edge, in the slow corner.
proc slew_latency {clock_pin} {
    set instance [get_property $clock_pin instance]
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set arcs {}
        foreach slew {{} {-from_slew 0}} {
            with_output_to_variable text {
                report_dcalc -from $clock_pin -to $output -scene ss -max -digits 3 {*}$slew
            }
            if {[regexp {Delay = ([-0-9.]+)} $text -> delay]} { lappend arcs $delay }
        }
        if {[llength $arcs] == 2} { return [expr {[lindex $arcs 0] - [lindex $arcs 1]}] }
    }
    error "cts: no clock-to-output arc on [get_full_name $instance] for its slew at [get_full_name $clock_pin]"
}

if {[llength $trunk_pins]} {
    set channel [open $::env(PARTITION_LATENCY) r]
    set partition_latency [string trim [read $channel]]
    close $channel
    if {![string is double -strict $partition_latency] || $partition_latency <= 0} {
        error "cts: no register latency in $::env(PARTITION_LATENCY)"
    }
    set partition_pins [lmap iterm $trunk_pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set top_pins {}
    foreach pin [all_registers -rise_clock $trunk_clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] ne [setting partition ""]} { lappend top_pins $pin }
    }
    set slew_delay 0.0
    foreach pin $partition_pins {
        set slew_delay [expr {$slew_delay + [slew_latency $pin] / [llength $partition_pins]}]
    }
    set trunk_names [lmap cell $trunk_cells { $cell getName }]

    # Wire ahead of the top's tree
    # The chain's cells speed up by about 40% at FF and the trunk's wires barely do, so with cells
    # alone the top's registers come early at FF. A strong buffer at the top's root drives a wire
    # along the north edge to a second one, which drives it back to the root, so that part of the
    # top's delay is wire as on the trunk. Both legs need a strong driver, since a weak one makes
    # the wire's delay mostly its own, which speeds up like a cell.
    set wire_length [setting trunk_delay_wire 0]
    if {$wire_length > 0} {
        set wire_cell [setting trunk_wire_cell BUFx24_ASAP7_75t_L]
        set loads [root_loads $trunk_root_net $trunk_names]
        set anchor [$block findInst [get_full_name [get_property [lindex $loads 0] instance]]]
        lassign [$anchor getOrigin] anchor_x anchor_y
        insert_buffer -buffer_cell $wire_cell -load_pins $loads \
            -buffer_name ${trunk_clock}_wire_far -net_name ${trunk_clock}_wire_back
        set far [$block findInst [get_full_name [lindex [get_cells ${trunk_clock}_wire_far*] 0]]]
        insert_buffer -buffer_cell $wire_cell -load_pins [get_pins [$far getName]/A] \
            -buffer_name ${trunk_clock}_wire_near -net_name ${trunk_clock}_wire_out
        set near [$block findInst [get_full_name [lindex [get_cells ${trunk_clock}_wire_near*] 0]]]
        [[$far findITerm A] getNet] setSigType CLOCK
        [[$far findITerm Y] getNet] setSigType CLOCK
        $near setLocation $anchor_x $anchor_y
        $near setPlacementStatus PLACED
        set core_x [[$block getCoreArea] xMin]
        set longest [expr {min(2.0 * $wire_length, ($anchor_x - $core_x) / double($dbu))}]
        $far setLocation [expr {$anchor_x - round(min($wire_length, $longest) * $dbu)}] $anchor_y
        $far setPlacementStatus PLACED
        estimate_parasitics -placement
    }

    set delay_cell [setting trunk_delay_cell BUFx4_ASAP7_75t_L]
    set step 0
    set delay_cells {}
    while {1} {
        set target [expr {[mean_arrival $partition_pins] + $partition_latency + $slew_delay + [setting trunk_aim_offset 0]}]
        set top_mean [mean_arrival $top_pins]
        if {$target - $top_mean <= $step / 2} break
        set loads [root_loads $trunk_root_net $trunk_names]
        set index [llength $delay_cells]
        lappend delay_cells [insert_buffer -buffer_cell $delay_cell -load_pins $loads \
            -buffer_name ${trunk_clock}_delay_buffer_$index -net_name ${trunk_clock}_delay_$index]
        estimate_parasitics -placement
        set step [expr {[mean_arrival $top_pins] - $top_mean}]
    }

    # Trim by the wire
    # The chain meets the aim to half a cell. The far buffer then moves along the edge until the
    # top's mean meets it, within the core and twice the planned length.
    if {$wire_length > 0} {
        set shortest 0.0
        for {set iteration 0} {$iteration < 10} {incr iteration} {
            set length [expr {($shortest + $longest) / 2}]
            $far setLocation [expr {$anchor_x - round($length * $dbu)}] $anchor_y
            estimate_parasitics -placement
            if {[mean_arrival $top_pins] > $target} {
                set longest $length
            } else {
                set shortest $length
            }
        }
        $far setLocation [expr {$anchor_x - round($shortest * $dbu)}] $anchor_y
        estimate_parasitics -placement
        set top_mean [mean_arrival $top_pins]
        set_dont_touch [get_cells ${trunk_clock}_wire_*]
        set_dont_touch [get_nets ${trunk_clock}_wire_*]
        puts [format "cts: wire of 2 x %.1f um ahead of the top's tree, top registers at %.1f ps at SS and %.1f ps at FF, partition pins at %.1f ps at FF" \
            $shortest $top_mean [mean_arrival_at $top_pins ff] [mean_arrival_at $partition_pins ff]]
    }

    # Repair must leave the trunk and the chain as they were balanced.
    set_dont_touch [get_cells "${trunk_clock}_trunk_buffer_* ${trunk_clock}_delay_buffer_*"]
    set_dont_touch [get_nets "${trunk_clock}_trunk_* ${trunk_clock}_delay_*"]
    puts [format "cts: partition pins at %.1f ps, latency %.1f ps and %.1f ps for the pin's slew, top registers at %.1f ps behind %d delay cells, aim %.1f ps" \
        [mean_arrival $partition_pins] $partition_latency $slew_delay $top_mean [llength $delay_cells] $target]
}

# Repair at SS and FF
# Hold repair covers both corners at once. The hold margin covers the few picoseconds that flat
# timing of the whole block reads worse than the partition alone.
set_opt_config -default_max_fanout $layout(max_fanout)
repair_design
repair_timing -setup -setup_margin [setting cts_setup_margin 20]
repair_timing -hold -hold_margin [setting cts_hold_margin 10]
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_corners
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $out_dir worst_paths.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $out_dir worst_hold.rpt]
report_checks -path_delay max -format end -group_path_count 50 > [file join $out_dir endpoints.rpt]

write_db [file join $out_dir cts.odb]
write_def [file join $out_dir cts.def]
