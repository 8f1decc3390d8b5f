# Static IR drop of the two levels added up, from their sign-off reports
#
# Usage: tclsh scripts/ir_split.tcl BRANCH_REPORT TOP_REPORT

package require json

# A cell in a partition sees the top's drop down to the partition's pins plus the partition's
# own, so the worst figures of the two levels are added and held to the whole limit.
set limit_pct 2.5

set total 0.0
set failures 0
# Each report is named by its level's folder, such as iqc_top_ru_id for a change in metal only.
foreach {default report} [list iqc_branch [lindex $argv 0] iqc_top [lindex $argv 1]] {
    set level [expr {$report eq "" ? $default : [file tail [file dirname $report]]}]
    if {$report eq "" || ![file readable $report]} {
        puts "FAIL  $level: no sign-off report at '$report'"
        incr failures
        continue
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} data]} {
        puts "FAIL  $level: $report is not readable JSON"
        incr failures
        continue
    }
    if {![dict exists $data checks ir status] || ![dict exists $data checks ir figures ir_drop_pct]} {
        puts "FAIL  $level: $report holds no IR-drop figure, so the check did not run there"
        incr failures
        continue
    }
    set status [dict get $data checks ir status]
    set drop [dict get $data checks ir figures ir_drop_pct]
    if {[llength $drop] > 1 && [dict exists $drop value]} {
        set drop [dict get $drop value]
    }
    if {![string is double -strict $drop]} {
        puts "FAIL  $level: IR-drop figure '$drop' is not a number"
        incr failures
        continue
    }
    puts "INFO  $level: worst static drop [format %.3f $drop]% (sign-off ir check: $status)"
    set total [expr {$total + $drop}]
}

if {$failures == 0} {
    set passed [expr {$total <= $limit_pct}]
    puts "[expr {$passed ? "PASS" : "FAIL"}]  sum: [format %.3f $total]% over both levels, limit $limit_pct%"
    if {!$passed} {
        incr failures
    }
}
if {$failures > 0} {
    puts "ir_split: FAILED"
    exit 1
}
puts "ir_split: passed"
exit 0
