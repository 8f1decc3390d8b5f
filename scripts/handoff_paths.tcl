#!/usr/bin/env tclsh
# Check that no file of the hand-off folder loads or names a file outside it

package require csv

if {[llength $argv] != 1} {
    puts stderr "usage: handoff_paths.tcl HANDOFF_DIR"
    exit 2
}
set handoff [file normalize [lindex $argv 0]]
set failures 0

proc failed {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# Text views are read whole. The GDS is binary and names only cells. The sign-off report lists
# the build files that sign-off judged, as its record, and the manifest's source column says
# where each view was taken from, so neither is read for paths.
set read_kinds {sdc lib lef v spef}
set skipped_kinds {gds json}

# A path outside is an absolute path, one from the home folder or one that climbs out with "..",
# or one that starts at a top folder of the checkout (build/, constraints/ and so on).
set checkout_roots {}
foreach entry [glob -nocomplain -tails -directory [pwd] *] {
    if {![file exists [file join $handoff $entry]]} {
        lappend checkout_roots [regsub -all {[^A-Za-z0-9_]} $entry {\\&}]
    }
}
set lead {(?:^|[\s"'\{(=,;])}
set path_pattern "${lead}(?:/\[A-Za-z0-9_.~-\]|~/|\\.\\./)"
if {[llength $checkout_roots]} {
    append path_pattern "|${lead}(?:[join $checkout_roots |])/"
}

# Commands that load another file: Tcl and SDC, Verilog, Liberty and LEF
set load_pattern {^\s*(?:source|include|read_[a-z_]+)\s|`include\b|\binclude_file\s*\(|^\s*INCLUDE\s}

# Files of the folder
set files {}
proc walk {folder} {
    global files
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        if {[file isdirectory $path]} {
            walk $path
        } else {
            lappend files $path
        }
    }
}
walk $handoff
set manifest [file join $handoff manifest.csv]
if {![file isfile $manifest]} {
    failed "no manifest.csv in $handoff"
    puts "handoff_paths: FAILED, $failures items"
    exit 1
}

# Manifest
# Every file it lists lies inside the folder, and every file of the folder is listed.
set listed {}
set channel [open $manifest r]
gets $channel
while {[gets $channel line] >= 0} {
    set file [lindex [csv::split $line] 0]
    if {[file pathtype $file] ne "relative" || ".." in [file split $file]} {
        failed "manifest.csv lists $file, outside the folder"
        continue
    }
    dict set listed [file join $handoff $file] 1
}
close $channel

set sums {}
foreach path $files {
    set name [string range $path [string length $handoff]+1 end]
    if {$path eq $manifest} continue
    if {![dict exists $listed $path]} {
        failed "$name is not in manifest.csv"
    }
    set kind [string trimleft [file extension $path] .]
    if {$kind in $skipped_kinds} continue
    if {$kind ni $read_kinds} {
        failed "$name is of a kind that this check does not read"
        continue
    }

    # Copies of one file, such as the SPEF of three corners, are read once.
    set sum [lindex [exec sha256sum $path] 0]
    if {[dict exists $sums $sum]} continue
    dict set sums $sum $name

    set channel [open $path r]
    set number 0
    set found 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string first / $line] < 0 && ![regexp {source|include|read_|INCLUDE} $line]} continue
        if {[regexp $load_pattern $line] || [regexp $path_pattern $line]} {
            failed "$name:$number: [string range [string trim $line] 0 119]"
            if {[incr found] == 5} {
                puts "      (no more lines of $name are listed)"
                break
            }
        }
    }
    close $channel
}

if {$failures > 0} {
    puts "handoff_paths: FAILED, $failures items"
    exit 1
}
puts "handoff_paths: passed, [llength $files] files in [lindex $argv 0], [dict size $sums] distinct texts read (kinds: [join $read_kinds {, }]), none loads or names a file outside the folder"
