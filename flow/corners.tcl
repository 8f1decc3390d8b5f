# Timing set-up shared by the stages from the clock tree on

# Setup is repaired at SS and hold at both SS and FF.
set corners {ss ff}

proc setting {name default} {
    if {[info exists ::layout($name)]} { return $::layout($name) }
    return $default
}

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set upper [string toupper $corner]
        foreach flavour {RVT LVT SLVT} {
            foreach lib $::kit(libs_${upper}_$flavour) {
                read_liberty -corner $corner $lib
            }
        }
        # The memories have a typical view only, which serves both corners.
        foreach lib $::kit(macro_libs) {
            read_liberty -corner $corner $lib
        }
        if {$::layout(kind) eq "top"} {
            set partition_lib $::env(PARTITION_LIB)
            if {[info exists ::env(PARTITION_LIB_[string toupper $corner])]} {
                set partition_lib $::env(PARTITION_LIB_[string toupper $corner])
            }
            read_liberty -corner $corner $partition_lib
        }
    }
}

# Port budgets of a top, counted from the mean over the whole hierarchy
# Flat timing counts the top's port budgets from the mean clock arrival over every register of the
# hierarchy, where the partitions' registers are the most by far. The top's own timing sees only
# its own registers, and at FF their mean can sit several ps off the partitions', which moves
# every port path's hold by as much. A top's stages therefore take as reference the top register
# nearest, at every corner, to the mean over the whole hierarchy: the top's registers as timed here,
# and each partition's registers at the arrival on its clock pin plus the partition's own mean
# register latency at that corner (its views' register_latency files), plus the delay that the
# edge's slope at that pin adds to the partition's first stage. Before the tree this is
# '-clock CLOCK', as at_mean_arrival gives.
# The pick needs the wires' delays, which a stage has not yet computed when it reads its
# constraints, so a stage that takes it names in ::flow_reference_parasitics the command that
# gives them. Only the stages on the routed top do: placement's estimates read the top's tree
# and the trunk about 24 ps apart from the extracted hierarchy at SS (settings of grade 983),
# more than the gap this pick closes. The stages before them keep at_mean_arrival's pick over
# the top's own registers.

# Arrival at a pin at one corner, midway between early and late, relative to the clock's rise
proc midway_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "hierarchy_mean_reference: no $clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Delay that a slow edge at a partition's clock pin adds to its first stage, at one corner: a
# clock-to-output arc of its model at the pin's slew, less the same arc from an ideal edge.
# Zero where no output of the model has an arc from that pin.
proc partition_slew_delay {clock_pin scene} {
    set instance [get_property $clock_pin instance]
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set arcs {}
        foreach slew {{} {-from_slew 0}} {
            foreach side {-min -max} {
                with_output_to_variable text {
                    report_dcalc -from $clock_pin -to $output -scene $scene $side -digits 3 {*}$slew
                }
                if {[regexp {Delay = ([-0-9.]+)} $text -> delay]} { lappend arcs $delay }
            }
        }
        if {[llength $arcs] == 4} {
            return [expr {([lindex $arcs 0] + [lindex $arcs 1] - [lindex $arcs 2] - [lindex $arcs 3]) / 2.0}]
        }
    }
    return 0.0
}

proc partition_register_latency {clock corner} {
    set variable PARTITION_REGISTERS_[string toupper $corner]
    if {![info exists ::env($variable)]} {
        error "hierarchy_mean_reference: $variable is not set"
    }
    set channel [open $::env($variable) r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
        if {[llength $line] == 3 && [lindex $line 0] eq $clock} {
            lassign $line name count latency
            if {![string is integer -strict $count] || $count <= 0 || ![string is double -strict $latency]} {
                error "hierarchy_mean_reference: unreadable line '$line' in $::env($variable)"
            }
            return [list $count $latency]
        }
    }
    error "hierarchy_mean_reference: no line for $clock in $::env($variable)"
}

proc hierarchy_mean_reference {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { set_propagated_clock $other }
    }
    if {[info exists ::hierarchy_reference($clock)]} {
        return $::hierarchy_reference($clock)
    }
    if {![info exists ::hierarchy_parasitics_done]} {
        uplevel #0 $::flow_reference_parasitics
        set ::hierarchy_parasitics_done 1
    }
    set partition_cell [setting partition ""]
    set partitions [get_cells -quiet -filter "ref_name == $partition_cell" *]
    if {[llength $partitions] != [setting partition_count 0]} {
        error "hierarchy_mean_reference: [llength $partitions] instances of $partition_cell, where\
            [setting partition_count 0] are expected"
    }

    # The top's own registers, as sign-off's mean takes them
    set top_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend top_pins $pin
    }
    if {![llength $top_pins]} {
        error "hierarchy_mean_reference: $clock reaches no register of the top"
    }

    set arrival {}
    set hierarchy_mean {}
    set top_mean {}
    foreach corner $::corners {
        lassign [partition_register_latency $clock $corner] count latency
        set top_total 0.0
        foreach pin $top_pins {
            set time [midway_arrival $pin $clock $corner]
            dict set arrival $pin $corner $time
            set top_total [expr {$top_total + $time}]
        }
        set partition_total 0.0
        foreach cell $partitions {
            set pin [get_pins -quiet "[get_full_name $cell]/$clock"]
            if {[llength $pin] != 1} {
                error "hierarchy_mean_reference: no pin $clock on [get_full_name $cell]"
            }
            set time [expr {[midway_arrival $pin $clock $corner] + $latency + [partition_slew_delay $pin $corner]}]
            set partition_total [expr {$partition_total + $count * $time}]
        }
        set registers [expr {[llength $top_pins] + $count * [llength $partitions]}]
        dict set hierarchy_mean $corner [expr {($top_total + $partition_total) / $registers}]
        dict set top_mean $corner [expr {$top_total / [llength $top_pins]}]
    }

    # The register nearest to the hierarchy's mean at every corner, ties by name
    set ranked {}
    foreach pin $top_pins {
        set off 0.0
        foreach corner $::corners {
            set off [expr {max($off, abs([dict get $arrival $pin $corner] - [dict get $hierarchy_mean $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
    foreach corner $::corners {
        puts [format "flow_sdc: %s at %s: hierarchy mean %.1f ps, top's own mean %.1f ps, reference %.1f ps" \
            $clock $corner [dict get $hierarchy_mean $corner] [dict get $top_mean $corner] \
            [dict get $arrival $pin $corner]]
    }
    puts [format "flow_sdc: %s port budgets count from %s, at most %.1f ps off the hierarchy's mean" $clock $name $off]
    set ::hierarchy_reference($clock) [list -clock $clock -reference_pin $pin]
    return $::hierarchy_reference($clock)
}

# The layout stages read the functional constraints with scan_en left free, so that the shift
# paths into the scan inputs get hold repair too. Sign-off holds it by case analysis in each mode.
proc read_flow_sdc {source target} {
    set channel [open $source r]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $target w]
    set hierarchy [expr {$::layout(kind) eq "top" && [setting partition_count 0] > 0
        && [info exists ::flow_reference_parasitics]}]
    foreach line $lines {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_en\]} $line]} {
            continue
        }
        if {$hierarchy} {
            set line [string map {{[at_mean_arrival } {[hierarchy_mean_reference }} $line]
        }
        puts $channel $line
    }

    # Extra hold at output ports, in the flow only
    # A margin is sized for the reconvergence credit of one reference register, so a level can
    # name that register for the stages after the tree in place of at_mean_arrival's pick.
    lassign [setting flow_output_hold {}] margin ports
    set reference [setting flow_output_hold_reference ""]
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$margin ne "" && $reference ne "" && $tree_built} {
        set found [llength [get_pins -quiet $reference]]
        if {$found != 1} {
            close $channel
            error "read_flow_sdc: flow_output_hold_reference $reference matches $found pins, where one is expected"
        }
        puts $channel "set_output_delay -clock core_clk -reference_pin \[get_pins {$reference}\] -min -$margin \[get_ports {$ports}\]"
    } elseif {$margin ne ""} {
        puts $channel "set_output_delay {*}\[at_mean_arrival core_clk\] -min -$margin \[get_ports {$ports}\]"
    }

    # Extra hold at input ports, in the flow only
    # The margin is added to the early arrival that the constraints give, from the same
    # reference, so that repair sees those inputs that much sooner.
    lassign [setting flow_input_hold {}] margin ports
    if {$margin ne ""} {
        set picker [expr {$hierarchy ? "hierarchy_mean_reference" : "at_mean_arrival"}]
        puts $channel "set_input_delay {*}\[$picker core_clk\] -min -$margin -add_delay \[get_ports {$ports}\]"
    }
    close $channel
    read_sdc $target
}

# Slack, latency and skew at each corner, for the stage's log
proc report_corners {} {
    foreach corner $::corners {
        puts "corner $corner"
        report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
        report_clock_latency -scenes $corner
        report_clock_skew -scenes $corner
        report_clock_skew -hold -scenes $corner
    }
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
