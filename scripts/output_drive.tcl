#!/usr/bin/env tclsh
# Drive of each output port group as a timing view gives it

if {[llength $argv] != 1} {
    puts stderr "usage: output_drive.tcl VIEW.lib"
    exit 2
}
set path [lindex $argv 0]

proc fail {text} {
    puts stderr "output_drive: $text"
    exit 1
}

set channel [open $path r]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $text]} {
    fail "$path is not in ps and fF"
}

# Templates
# The load axis is variable_2 of a delay table and variable_1 of a transition table.
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set axes {}
    foreach {match variable} [regexp -all -inline {variable_\d\s*:\s*(\w+)} $body] {
        lappend axes $variable
    }
    set indices {}
    foreach {match values} [regexp -all -inline {index_\d\s*\("([^"]*)"\)} $body] {
        lappend indices [split $values ,]
    }
    set template($name) [list $axes $indices]
}

# Slope over the two largest loads, at the first row (fastest clock edge)
proc slope {name values} {
    global template
    if {![info exists template($name)]} {
        fail "unknown template $name"
    }
    lassign $template($name) axes indices
    set load_axis [lsearch $axes total_output_net_capacitance]
    if {$load_axis < 0} {
        fail "template $name has no load axis"
    }
    set loads [lindex $indices $load_axis]
    set row [split [lindex $values 0] ,]
    if {[llength $row] != [llength $loads] || [llength $loads] < 2} {
        fail "table of template $name does not match its load axis"
    }
    set span [expr {[lindex $loads end] - [lindex $loads end-1]}]
    return [expr {([lindex $row end] - [lindex $row end-1]) / $span}]
}

# Output pins
set position 0
set found 0
while {[regexp -start $position -indices {pin\("([^"]+)"\)\s*\{} $text match name_range]} {
    set name [string range $text {*}$name_range]
    set start [lindex $match 1]
    set depth 1
    set index [expr {$start + 1}]
    while {$depth > 0} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
        } elseif {$char eq ""} {
            fail "unbalanced braces in pin $name"
        }
        incr index
    }
    set body [string range $text $start $index]
    set position $index
    if {![regexp {direction\s*:\s*output\s*;} $body]} continue
    set delay 0.0
    set transition 0.0
    set tables 0
    foreach {all kind name_template values} [regexp -all -inline {(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{\s*values\(([^\)]*)\)} $body] {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { string trim $row \" }]
        set value [slope $name_template $rows]
        if {[string match cell_* $kind]} {
            set delay [expr {max($delay, $value)}]
        } else {
            set transition [expr {max($transition, $value)}]
        }
        incr tables
    }
    if {$tables == 0} {
        fail "output $name has no delay table"
    }
    set group [regsub {\[\d+\]$} $name ""]
    if {![info exists ports($group)]} {
        set ports($group) 0
        set worst_delay($group) 0.0
        set worst_transition($group) 0.0
    }
    incr ports($group)
    set worst_delay($group) [expr {max($worst_delay($group), $delay)}]
    set worst_transition($group) [expr {max($worst_transition($group), $transition)}]
    incr found
}
if {$found == 0} {
    fail "no output pin in $path"
}

puts [format "%-20s %5s %14s %19s" group ports "delay (ps/fF)" "transition (ps/fF)"]
foreach group [lsort [array names ports]] {
    puts [format "%-20s %5d %14.1f %19.1f" $group $ports($group) $worst_delay($group) $worst_transition($group)]
}
puts "output_drive: $found outputs in [array size ports] groups of $path"
