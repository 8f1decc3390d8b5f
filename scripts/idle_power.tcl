# Standard-cell power of the flat hierarchy with every branch idle, against full load

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load_timing.tcl]

# The specification's idle limit, as a share of the power at full load
set max_ratio 0.15

# Window of a run
# The idle run prints the bounds of its idle time. The workload run is taken whole, as the
# sign-off power check takes it.
proc figure {log name} {
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^FIGURE $name (\[0-9.eE+-\]+)\$" $text -> value]} {
        return ""
    }
    return $value
}

proc bench_passed {log} {
    set channel [open $log r]
    set text [read $channel]
    close $channel
    return [expr {[regexp -line {^BENCH PASS$} $text] && ![regexp -line {^BENCH FAIL} $text]}]
}

# Time step of a dump in ns, from its header
proc dump_step_ns {vcd} {
    set channel [open $vcd r]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
        return ""
    }
    set scale [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
    return [expr {$count * $scale}]
}

# Standard-cell power of one window
# Macros and pads are left out, as the limit covers standard cells only.
proc cell_power {vcd begin_ns end_ns} {
    set step [dump_step_ns $vcd]
    if {$step eq ""} {
        error "no timescale in $vcd"
    }
    set options [list -scope $::env(VCD_SCOPE)]
    if {$begin_ns ne ""} {
        lappend options -begin_time [expr {round($begin_ns / $step)}] -end_time [expr {round($end_ns / $step)}]
    }
    read_vcd {*}$options $vcd
    with_output_to_variable text { report_power }
    puts $text
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            error "report_power gave no $group line"
        }
    }
    return [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
}

set failures 0
foreach run {idle workload} {
    set log $::env([string toupper $run]_LOG)
    set vcd $::env([string toupper $run]_VCD)
    if {![file readable $log] || ![file readable $vcd] || ![bench_passed $log]} {
        puts "FAIL  $run: no passing bench run with a dump ($log, $vcd)"
        exit 1
    }
}

set idle_from [figure $::env(IDLE_LOG) idle_from_ns]
set idle_to [figure $::env(IDLE_LOG) idle_to_ns]
if {$idle_from eq "" || $idle_to eq "" || $idle_to <= $idle_from} {
    puts "FAIL  idle: the idle run printed no usable window ('$idle_from' to '$idle_to')"
    exit 1
}

set idle_power [cell_power $::env(IDLE_VCD) $idle_from $idle_to]
set load_power [cell_power $::env(WORKLOAD_VCD) "" ""]
if {$load_power <= 0} {
    puts "FAIL  workload: no standard-cell power at full load"
    exit 1
}
set ratio [expr {$idle_power / $load_power}]
set passed [expr {$ratio <= $max_ratio}]
puts "INFO  idle: [format %.3f [expr {$idle_power * 1e3}]] mW from $idle_from to $idle_to ns"
puts "INFO  workload: [format %.3f [expr {$load_power * 1e3}]] mW over the whole run"
puts "[expr {$passed ? "PASS" : "FAIL"}]  idle power: [format %.1f [expr {100 * $ratio}]]% of full load at $corner, limit [format %.0f [expr {100 * $max_ratio}]]%"
if {!$passed} {
    puts "idle_power: FAILED"
    exit 1
}
puts "idle_power: passed"
exit 0
