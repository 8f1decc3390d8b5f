#!/usr/bin/env tclsh
# Read-back figures of the hand-off against sign-off's own, per level, mode and corner

package require json

if {[llength $argv] < 3 || ![info exists ::env(PARTITION)]} {
    puts stderr "usage: PARTITION=LEVEL handoff_compare.tcl SIGNOFF_DIR READBACK_DIR RUN..."
    exit 2
}
set runs [lassign $argv signoff_dir readback_dir]
set partition $::env(PARTITION)

# Sign-off and read-back agree to this many ps, which is the timer's rounding and little more.
set tolerance 1.0
set failures 0

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Sign-off's figures
# A run is LEVEL.MODE.CORNER of a sign-off level, with .shift_partition where the top was timed
# with the partition's shift model. Sign-off timed the top's shift mode with the partition's
# functional model, so only the runs without that suffix are held to its figures.
set rows {}
foreach run $runs {
    lassign [split $run .] level mode corner variant
    set upper [string toupper $corner]
    if {![info exists figures($level)]} {
        set report_file [file join $signoff_dir $level report.json]
        if {[catch { json::json2dict [read_text $report_file] } report]} {
            puts "FAIL  $level: cannot read $report_file"
            incr failures
            set figures($level) {}
        } else {
            set figures($level) [dict get $report figures]
        }
    }
    set result_file [file join $readback_dir $run.txt]
    set readback {}
    if {[file isfile $result_file]} {
        foreach {key value} [read_text $result_file] {
            if {$key in {setup hold} && [string is double -strict $value]} {
                dict set readback $key $value
            }
        }
    }
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${upper}_ns
        set signed [expr {[dict exists $figures($level) $key] ? [dict get $figures($level) $key] : ""}]
        set read [expr {[dict exists $readback $check] ? [dict get $readback $check] : ""}]
        if {![string is double -strict $signed] || $read eq ""} {
            puts "FAIL  $run $check: [expr {$read eq "" ? "no read-back figure in $result_file" : "no figure $key in sign-off's report"}]"
            incr failures
            continue
        }
        set signed_ps [expr {$signed * 1000.0}]
        set difference [expr {$read - $signed_ps}]
        set held [expr {$variant eq ""}]
        set status [expr {!$held ? "INFO" : abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} {
            incr failures
        }
        set model [expr {$level eq $partition ? "" : $variant eq "" ? "func" : "shift"}]
        lappend rows [list $status $level $mode $upper $model $check $signed_ps $read $difference]
    }
}

# Table, in ps
set width [tcl::mathfunc::max 13 {*}[lmap row $rows {string length [lindex $row 1]}]]
set layout "%-6s %-${width}s %-5s %-6s %-9s %-5s %9s %9s %10s"
puts [format $layout status level mode corner partition check sign-off read-back difference]
foreach row $rows {
    lassign $row status level mode corner model check signed read difference
    puts [format $layout $status $level $mode $corner $model $check [format %.3f $signed] [format %.3f $read] \
        [format %+.3f $difference]]
}
set judged [llength [lsearch -all -index 0 -not $rows INFO]]

if {$failures > 0} {
    puts "handoff_compare: FAILED, $failures figures missing or more than $tolerance ps from sign-off"
    exit 1
}
puts "handoff_compare: passed, [llength $rows] figures read back, $judged of them held to sign-off within $tolerance ps"
