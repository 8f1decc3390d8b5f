#!/usr/bin/env tclsh
# Copy of a flat netlist with some outputs turned into plain wires, for the equivalence check
# Scan outputs are driven by the stitched chains in the layout netlist and tied low in the RTL,
# so both sides of the check leave them out.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set rest [string range $text [expr {$header_end + 1}] end]
    regsub -all "\[ \t\n\]*,\[ \t\n\]*$port\\y(?=\[ \t\n\]*\\))" $header "" header
    regsub -all "\\y$port\[ \t\n\]*,\[ \t\n\]*" $header "" header
    if {![regsub "\n *output +((\\\[\[0-9:\]+\\\] +)?)$port;" $rest "\n wire \\1$port;" rest]} {
        puts stderr "strip_ports: no output $port in $source"
        exit 1
    }
    set text "$header$rest"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
