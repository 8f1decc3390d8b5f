# Standard-cell power of the top's own cells and of each partition over the full-load window

set script_dir [file dirname [file normalize [info script]]]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc figure {text name} {
    if {![regexp -line "^FIGURE $name (\[0-9.eE+-\]+)\$" $text -> value]} {
        return ""
    }
    return $value
}

proc fail {message} {
    puts "FAIL  $message"
    puts "top_power: FAILED"
    exit 1
}

# Workload run and its full-load window
# The window is the one the bench prints, in which every branch input is valid on every cycle.
set log $::env(WORKLOAD_LOG)
set vcd $::env(WORKLOAD_VCD)
if {![file readable $log] || ![file readable $vcd]} {
    fail "workload: no bench log or dump ($log, $vcd)"
}
set text [read_text $log]
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    fail "workload: the bench run did not pass ($log)"
}
set from [figure $text load_from_ns]
set to [figure $text load_to_ns]
if {$from eq "" || $to eq "" || $to <= $from} {
    fail "workload: no full-load window in $log (FIGURE load_from_ns '$from', FIGURE load_to_ns '$to')"
}

# Parasitics
# These figures are defined on the final layout with the sign-off extraction.
foreach variable {SPEF PARTITION_SPEF} {
    if {![file readable $::env($variable)]} {
        fail "parasitics: cannot read $variable '$::env($variable)'"
    }
}
if {$::env(STAGE) ne "final" || $::env(PARASITICS_SOURCE) ne "extracted"} {
    fail "parasitics: $::env(PARASITICS_SOURCE) parasitics at stage $::env(STAGE), the extracted final layout expected"
}

source [file join $script_dir load_timing.tcl]

if {!$tree_built} {
    fail "clock tree: no clock tree cell in the final netlists"
}

# Parasitic coverage
# The few drivers left bare drive nothing, such as unused full-adder carries.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics: unreadable annotation report"
}
set nets [llength [get_nets -hierarchical *]]
if {$unannotated + $partial > 0.01 * $nets} {
    fail "parasitics: $unannotated of $nets nets without and $partial in part"
}
puts "INFO  parasitics: $::env(PARASITICS_SOURCE), $unannotated of $nets nets without and $partial in part,\
    from [file tail $::env(SPEF)] and [llength $partitions] instances of [file tail $::env(PARTITION_SPEF)]"

# Activity of the window
set channel [open $vcd r]
set header [read $channel 4096]
close $channel
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    fail "workload: no timescale in $vcd"
}
set step [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
if {[catch {read_vcd -scope $::env(VCD_SCOPE) -begin_time [expr {round($from / $step)}] \
        -end_time [expr {round($to / $step)}] $vcd} message]} {
    fail "workload: cannot read $vcd under $::env(VCD_SCOPE) ($message)"
}
with_output_to_variable text { report_activity_annotation }
puts $text
if {![regexp -line {^\s*vcd\s+(\d+)} $text -> pins] || ![regexp -line {^\s*unannotated\s+(\d+)} $text -> bare]} {
    fail "workload: unreadable activity report"
}
if {$pins == 0 || $bare > 0.01 * ($pins + $bare)} {
    fail "workload: $pins pins annotated from $vcd under $::env(VCD_SCOPE), $bare without activity"
}

# Whole design
# design_power gives internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups.
set scene [sta::cmd_corner]
set design_power [sta::design_power $scene]
if {[llength $design_power] != 24} {
    fail "power: design power of [llength $design_power] figures, 24 expected"
}
with_output_to_variable text { report_power -digits 4 }
puts $text

# Cell classes at the top
# Repair cells follow the rule of the repair count: a buffer, inverter or hold cell that synthesis
# did not name (_N_) and the clock tree stage did not make. A spare that a change in metal only
# drives from logic instead of its tie cell works as part of the design, so it leaves the spares
# and counts against the bound.
set tree_patterns {clkbuf* clkload* *_trunk_buffer_* *_delay_buffer_*}

proc used_spare {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            return 1
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![regexp {^spare_.+_tie_[0-9]+$} [get_full_name [get_cells -of_objects $driver]]]} {
                return 1
            }
        }
    }
    return 0
}

proc top_class {cell} {
    set name [get_full_name $cell]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        return macro
    }
    if {[string match spare_* $name]} {
        return [expr {[used_spare $cell] ? "used_spares" : "spares"}]
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]] && ![regexp {^_[0-9]+_$} $name]} {
        foreach pattern $::tree_patterns {
            if {[string match $pattern $name]} {
                return tree
            }
        }
        return repair
    }
    if {[get_property $cell is_clock_gate]} {
        return gates
    }
    if {[get_property $cell is_sequential]} {
        return registers
    }
    return logic
}

proc add {name key value} {
    upvar 1 $name sums
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

proc sum_of {sums key} {
    return [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
}

set top_classes {tree repair gates registers logic used_spares spares macro}
set power [dict create]
set cells [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq "NULL"} {
        continue
    }
    set class [top_class $cell]
    add power top/$class [lindex [sta::instance_power $cell $scene] 3]
    add cells top/$class 1
}

# Partitions
foreach partition $partitions {
    foreach cell [get_cells $partition/*] {
        if {[get_property $cell liberty_cell] eq "NULL"} {
            continue
        }
        set class [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macro" : "cells"}]
        add power $partition/$class [lindex [sta::instance_power $cell $scene] 3]
        add cells $partition/$class 1
    }
}

# Coverage of the sums
# Every leaf cell must fall in one class, so the classes add up to the design's total.
set classified [tcl::mathop::+ {*}[dict values $power]]
set total [lindex $design_power 3]
if {$total <= 0 || abs($classified - $total) > 0.001 * $total} {
    fail "power: the classes add up to [format %.4f [expr {$classified * 1e3}]] mW, the design to\
        [format %.4f [expr {$total * 1e3}]] mW"
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

set top_cells 0.0
foreach class $top_classes {
    if {$class ne "macro"} {
        set top_cells [expr {$top_cells + [sum_of $power top/$class]}]
    }
}
set partition_cells 0.0
set partition_macros 0.0
foreach partition $partitions {
    set partition_cells [expr {$partition_cells + [sum_of $power $partition/cells]}]
    set partition_macros [expr {$partition_macros + [sum_of $power $partition/macro]}]
}

# Classes without power
# The dump does not reach a class that draws nothing over the window.
foreach key [concat [lmap class {tree registers logic} { string cat top/$class }] \
        [lmap partition $partitions { string cat $partition/cells }]] {
    if {[sum_of $power $key] <= 0} {
        fail "power: no power in $key over the window, so the dump does not reach it"
    }
}

# Report
puts "INFO  window: $from to $to ns of [file tail $vcd] at $corner, $::env(PARASITICS_SOURCE) parasitics,\
    design [mw $total] mW"
puts [format "%-16s %7s %10s" class cells mW]
foreach class $top_classes {
    puts [format "%-16s %7d %10s" top/$class [expr {int([sum_of $cells top/$class])}] [mw [sum_of $power top/$class]]]
}
foreach partition $partitions {
    foreach class {cells macro} {
        puts [format "%-16s %7d %10s" $partition/$class [expr {int([sum_of $cells $partition/$class])}] \
            [mw [sum_of $power $partition/$class]]]
    }
}

set used_spares [expr {int([sum_of $cells top/used_spares])}]
puts "INFO  top: [mw $top_cells] mW of its own standard cells (clock tree [mw [sum_of $power top/tree]],\
    repair [mw [sum_of $power top/repair]], rest [mw [expr {$top_cells - [sum_of $power top/tree] - [sum_of $power top/repair]}]]\
    of which clock gates [mw [sum_of $power top/gates]], registers [mw [sum_of $power top/registers]],\
    logic [mw [sum_of $power top/logic]],[expr {$used_spares > 0 ? " used spare cells [mw [sum_of $power top/used_spares]]," : ""}]\
    [expr {$used_spares > 0 ? "unused " : ""}]spare cells [mw [sum_of $power top/spares]];\
    [expr {int([sum_of $cells top/repair])}] repair cells, [expr {int([sum_of $cells top/tree])}] tree cells,\
    [expr {int([sum_of $cells top/spares])}][expr {$used_spares > 0 ? " unused and $used_spares used" : ""}] spare cells)"
foreach partition $partitions {
    puts "INFO  $partition: [mw [sum_of $power $partition/cells]] mW of standard cells,\
        [mw [sum_of $power $partition/macro]] mW of macros"
}
puts "INFO  partitions: [mw $partition_cells] mW of standard cells over [llength $partitions] instances,\
    mean [mw [expr {$partition_cells / [llength $partitions]}]] mW, [mw $partition_macros] mW of macros not counted"

# Optional bound on the top's own power
if {[info exists ::env(MAX_TOP_MW)] && $::env(MAX_TOP_MW) ne ""} {
    if {![string is double -strict $::env(MAX_TOP_MW)]} {
        fail "top power: unreadable bound '$::env(MAX_TOP_MW)'"
    }
    # The bound leaves out the unused spare cells, which only leak.
    set without_spares [expr {$top_cells - [sum_of $power top/spares]}]
    set passed [expr {$without_spares * 1e3 <= $::env(MAX_TOP_MW)}]
    puts "[expr {$passed ? "PASS" : "FAIL"}]  top power: [mw $without_spares] mW without the [expr {$used_spares > 0 ? "unused " : ""}]spare cells\
        ([mw $top_cells] mW with them), at most $::env(MAX_TOP_MW) mW"
    if {!$passed} {
        puts "top_power: FAILED"
        exit 1
    }
}
puts "top_power: top [mw $top_cells] mW, partitions [mw $partition_cells] mW at $corner, passed"
exit 0
