# Stream port slack and the core clock's arrival by register group, on the flat hierarchy or the top alone

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load_timing.tcl]
set mode $::env(MODE)

if {$::env(PARASITICS_SOURCE) ne "extracted" || !$tree_built} {
    puts "NOTE  timed on $::env(PARASITICS_SOURCE) parasitics[expr {$tree_built ? "" : " with ideal clocks"}] ($::env(STAGE))"
}

# Stream ports
# The worst setup and hold path of each port group, and the clock reconvergence credit on the
# hold path, which the top alone gets where the reference register shares the slice's tree.
set port_groups {
    st_tdata  {-to st_tdata*}
    st_tkeep  {-to st_tkeep*}
    st_tvalid {-to st_tvalid}
    st_tlast  {-to st_tlast}
    st_tready {-from st_tready}
}
foreach {name selection} $port_groups {
    lassign $selection direction pattern
    set line [format "%-10s" $name]
    foreach {check kind} {setup max hold min} {
        set path [lindex [find_timing_paths $direction [get_ports $pattern] -path_delay $kind -group_path_count 1] 0]
        if {$path eq ""} {
            append line [format "  %s none" $check]
            continue
        }
        set point [expr {$direction eq "-to" ? [get_property $path startpoint] : [get_property $path endpoint]}]
        append line [format "  %s %7.1f ps (%s)" $check [get_property $path slack] [get_full_name $point]]
        if {$check eq "hold"} {
            with_output_to_variable text [list report_checks $direction [get_ports $pattern] -path_delay min -digits 1]
            set credit 0.0
            regexp {\s(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit
            append line [format ", reconvergence %.1f ps" [expr {abs($credit)}]]
        }
    }
    puts "STREAM  $design $mode/$corner $line"
}

# Register groups
# Every rising-edge register of core_clk counts, macros and clock gates aside, as in the port
# budgets' mean. Arrivals are late ones at this corner.
proc group_of {name} {
    if {[regexp {^(u_branch[0-9]+)/} $name]} { return partitions }
    if {[string match u_stream_slice* $name]} { return slice }
    return top
}

set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL  $mode/$corner: no arrival at [get_full_name $pin]"
        exit 1
    }
    dict lappend arrivals [group_of [get_full_name $pin]] $arrival
    dict lappend arrivals all $arrival
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set flat_mean [mean [dict get $arrivals all]]
set top_mean [mean [concat [dict get $arrivals top] [dict get $arrivals slice]]]
foreach group {all partitions top slice} {
    if {![dict exists $arrivals $group]} continue
    set values [dict get $arrivals $group]
    puts [format "CLOCK  %s %s/%s %-10s %5d registers, mean %6.1f ps (%+6.1f from all, %+6.1f from the top's own), %6.1f to %6.1f ps" \
        $design $mode $corner $group [llength $values] [mean $values] [expr {[mean $values] - $flat_mean}] \
        [expr {[mean $values] - $top_mean}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Slice leaves
# The leaf nets that clock the slice's registers, with their depth below the clock port and the
# arrival at their drivers' outputs, and the cells from the port to one of them.
set leaves {}
foreach pin [get_pins u_stream_slice*/CLK] {
    set net [get_nets -of_objects $pin]
    dict incr leaves [get_full_name [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
}
set depths {}
set times {}
set gates 0
dict for {driver count} $leaves {
    set pin [get_pins $driver]
    set cells {}
    while {$pin ne ""} {
        set cell [get_cells -of_objects $pin]
        set cells [linsert $cells 0 [get_property $cell ref_name]]
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set input [get_pins -of_objects $cell -filter "name == CLK"]
        }
        set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    }
    if {[string match ICG* [lindex $cells end]]} { incr gates }
    lappend depths [llength $cells]
    lappend times [get_property [get_pins $driver] arrival_max_rise]
}
puts [format "LEAVES  %s %s/%s %d leaf nets, %d of them behind clock gates, depth %d to %d, drivers at %.1f to %.1f ps" \
    $design $mode $corner [dict size $leaves] $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
puts "LEAVES  $design $mode/$corner path to one leaf: [join $cells { }]"
exit 0
