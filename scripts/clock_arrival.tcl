# Clock insertion delay and skew over every register of a level, or of the flat hierarchy

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load_timing.tcl]

# The specification's clock tree limits, in ps as in the kit's Liberty
set max_skew 100.0
set max_insertion 595.0
set failures 0

if {!$tree_built} {
    puts "NOT MEASURED  clock tree: no clock tree in $::env(NETLIST) ($::env(STAGE)), so the clocks are ideal"
}
set_propagated_clock [all_clocks]

# Arrivals
# Every rising-edge register and memory clock pin of each clock is a leaf, and clock gates are
# not. Insertion delay is the latest arrival from the clock's port, skew the spread of late
# arrivals over the leaves.
# A clock pin that the clock reaches without an arrival fails, so that no leaf goes unmeasured.
# Spare flops count once a change in metal only puts them on a leaf net, and are also shown apart.
foreach clock {core_clk ring_clk} {
    set latest -1e9
    set earliest 1e9
    set leaves 0
    set unmeasured {}
    set spare_arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        if {[string match spare_* [get_full_name $pin]]} {
            lappend spare_arrivals $arrival
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        incr leaves
    }
    if {$leaves == 0} {
        puts "FAIL  $clock: no register clock pin has an arrival"
        incr failures
        continue
    }
    if {[llength $unmeasured] > 0} {
        puts "FAIL  $clock/$corner: [llength $unmeasured] register clock pins without an arrival, such as [lindex $unmeasured 0]"
        incr failures
    }
    if {[llength $spare_arrivals] > 0} {
        puts "INFO  $clock/$corner: [llength $spare_arrivals] of the leaves are spare flops, from\
            [format %.1f [tcl::mathfunc::min {*}$spare_arrivals]] to [format %.1f [tcl::mathfunc::max {*}$spare_arrivals]] ps"
    }
    set skew [expr {$latest - $earliest}]
    set text "$leaves leaves, insertion [format %.1f $latest] ps at $latest_pin, earliest [format %.1f $earliest] ps at $earliest_pin, skew [format %.1f $skew] ps"
    if {!$tree_built} {
        puts "NOT MEASURED  $clock/$corner: $text on the unbuilt tree"
        incr failures
        continue
    }
    set passed [expr {$latest <= $max_insertion && $skew <= $max_skew}]
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $clock/$corner: $text (limits $max_insertion and $max_skew ps)"
    if {!$passed} {
        incr failures
    }
}

if {$failures > 0} {
    puts "clock_arrival: $design at $corner FAILED, $failures items"
    exit 1
}
puts "clock_arrival: $design at $corner passed"
exit 0
