#!/usr/bin/env tclsh
# Excerpt of a level's sign-off logs for runs/: check lines, figures and verdicts, cut unchanged

if {[llength $argv] != 4} {
    puts stderr "usage: signoff_excerpt.tcl LEVEL RUN_LOG RELEASE_LOG OUTPUT"
    exit 2
}
lassign $argv level run_log release_log output

proc fail {text} {
    puts stderr "signoff_excerpt: $text"
    exit 1
}

# Lines kept
# Notes and tool output are left out. Every kept line is copied as the log holds it.
proc cut {path level} {
    if {![file isfile $path]} {
        fail "no log $path"
    }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set verdicts 0
    set figures 0
    foreach line $lines {
        if {[regexp {^(PASS|FAIL|OPEN|N/A|ERROR) +\S} $line]} {
            lappend kept $line
        } elseif {[string match "figures: *" $line]} {
            lappend kept $line
            incr figures
        } elseif {[string match "SIGNOFF * $level:*" $line] || [string match "SIGNOFF * $level (not signed off):*" $line]} {
            lappend kept $line
            incr verdicts
        }
    }
    if {$verdicts != 1 || $figures != 1} {
        fail "$path holds $verdicts verdict lines and $figures figure lines for $level, not one of each"
    }
    if {[llength $kept] < 3} {
        fail "$path holds no check lines"
    }
    return $kept
}

# A build without release runs gives "-" for the release log.
set run_lines [cut $run_log $level]
set channel [open $output w]
if {$release_log eq "-"} {
    puts $channel "Excerpt of the whole sign-off of $level ([file tail $run_log]), cut by\
scripts/signoff_excerpt.tcl. Notes are left out."
    puts $channel ""
    puts $channel [join $run_lines "\n"]
    close $channel
    puts "signoff_excerpt: $level, [llength $run_lines] lines to $output"
    exit 0
}
set release_lines [cut $release_log $level]

puts $channel "Excerpt of the whole sign-off of $level ([file tail $run_log]) and of its release run\
([file tail $release_log]), cut by scripts/signoff_excerpt.tcl. Notes are left out."
puts $channel ""
puts $channel [join $run_lines "\n"]
puts $channel ""
puts $channel "Release run:"
puts $channel ""
puts $channel [join $release_lines "\n"]
close $channel
puts "signoff_excerpt: $level, [llength $run_lines] and [llength $release_lines] lines to $output"
