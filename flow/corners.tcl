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

# The layout stages read the functional constraints with scan_en left free, so that the shift
# paths into the scan inputs get hold repair too. Sign-off holds it by case analysis in each mode.
proc read_flow_sdc {source target} {
    set channel [open $source r]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $target w]
    foreach line $lines {
        if {![regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_en\]} $line]} {
            puts $channel $line
        }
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
