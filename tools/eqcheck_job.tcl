#!/usr/bin/env tclsh
# eqcheck job file for a synthesized netlist against the reference of its RTL, written to stdout
# Paths count from the folder that eqcheck runs in, and its inputs must lie below that folder.

set options [dict create -hints "" -constants "" -budget 3600 -threads 4 -findings "" -report report.json -log eqcheck.log]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-top -reference -boxes -netlist -libs -clocks} {
    if {![dict exists $options $name]} {
        puts stderr "eqcheck_job: $name is missing"
        exit 2
    }
}

proc quoted {words} {
    return "\[[join [lmap word $words { string cat ' $word ' }] {, }]\]"
}

# Unknown values in the reference
# Where the reference holds an x (an undriven net, a full or parallel case), the checker must take
# it as free to choose, or it refuses a netlist that made a legal choice.
set golden_x free
set findings [dict get $options -findings]
if {$findings ne "" && [file exists $findings]} {
    set channel [open $findings]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
    close $channel
}

set constants [lmap word [dict get $options -constants] {
    lassign [split $word =] name value
    string cat "$name: $value"
}]

puts "input_paths:"
puts "  - [quoted [list [dict get $options -reference] [dict get $options -boxes]]]"
puts "  - [quoted [list [dict get $options -netlist] [dict get $options -boxes]]]"
puts "verilog_design1_top: '[dict get $options -top]'"
puts "verilog_design2_top: '[dict get $options -top]'"
puts "liberty_files: [quoted [dict get $options -libs]]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted [dict get $options -clocks]]"

# Several clocks: the pulse and crossing guards would refuse every crossing, so they are off here
# and the crossings are left to the sign-off crossing check.
if {[llength [dict get $options -clocks]] > 1} {
    puts "control_rule: off"
}
if {[llength $constants]} {
    puts "constants: \{[join $constants {, }]\}"
}
# Keys that the hints ask for, such as clock_gates: as_enables where synthesis gated clocks
set hints [dict get $options -hints]
if {$hints ne ""} {
    puts "hints: [quoted $hints]"
    set channel [open [file join $hints hints.lec]]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^# the job needs (.*)$} $line -> keys]} {
            foreach key [split $keys ,] { puts [string trim $key] }
        }
    }
    close $channel
}
puts "budget_wall_s: [dict get $options -budget]"
puts "threads: [dict get $options -threads]"
puts "report_json: '[dict get $options -report]'"
puts "log_file: '[dict get $options -log]'"
