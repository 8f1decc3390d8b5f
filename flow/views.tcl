# Partition views for the top: the abstract LEF, or the timing model of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $::env(KIT_TCL)
set output $::env(VIEW_FILE)
file mkdir [file dirname $output]

read_db $::env(DB_IN)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
    exit
}

# Timing model
# One corner a session, because with several loaded every view takes the slow clock to output.
# The constraints go in without set_driving_cell, which would count the port's driver into every
# arc of the model.
set corner [string toupper $::env(VIEW)]
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_${corner}_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}

set source_channel [open $::env(SDC) r]
set lines [split [read $source_channel] "\n"]
close $source_channel
set model_sdc [file join [file dirname $output] model_$::env(VIEW).sdc]
set channel [open $model_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc

# Parasitics
# The final layout's views take the flow's own extraction of the routed wires. The placed
# partition's views estimate them.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(RC_TCL)
    estimate_parasitics -placement
}
set name [[ord::get_db_block] getName]

# Register latency at SS
# The top's clock tree aims its own registers at this mean arrival behind the partition's clock
# pin, so it is written with the slow view.
if {$corner eq "SS"} {
    set_propagated_clock [all_clocks]
    set total 0.0
    set pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set latency [expr {$total / [llength $pins]}]
    set channel [open [file join [file dirname $output] clock_latency.txt] w]
    puts $channel [format %.1f $latency]
    close $channel
    puts [format "views: core_clk register latency %.1f ps over %d registers" $latency [llength $pins]]
}

write_timing_model -library_name ${name}_$::env(VIEW) -cell_name $name $output

# Register latency of each clock at this corner
# The top's stages count its port budgets from the mean clock arrival over every register of the
# hierarchy, as flat timing does, and take the partition's share of that mean from here: the
# number of rising-edge registers of each clock and their mean latency behind the clock pin,
# midway between early and late as sign-off's mean is. Memories and clock gates are no registers
# of the tree. The model is written first, so that nothing here changes it. Only the final
# layout's views have a tree to measure.
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    exit
}
set_propagated_clock [all_clocks]
set channel [open [file join [file dirname $output] register_latency_$::env(VIEW).txt] w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set count 0
    set total 0.0
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "views: no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "views: $clock_name reaches no register"
    }
    puts $channel [format "%s %d %.2f" $clock_name $count [expr {$total / $count}]]
    puts [format "views: %s register latency %.2f ps over %d registers at %s" $clock_name \
        [expr {$total / $count}] $count $::env(VIEW)]
}
close $channel
