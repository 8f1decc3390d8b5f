# Setup and hold of the flat hierarchy in one mode at one corner

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load_timing.tcl]
set mode $::env(MODE)
set failures 0

if {$::env(PARASITICS_SOURCE) ne "extracted" || !$tree_built} {
    puts "NOTE  timed on $::env(PARASITICS_SOURCE) parasitics[expr {$tree_built ? "" : " with ideal clocks"}] ($::env(STAGE)), not on the routed hierarchy"
}

# Worst endpoints
# Setup counts at the slow corner and hold at every corner, as in the specification's limits,
# but both are shown at each.
foreach {check kind} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    set endpoints [sta::endpoint_violation_count $kind]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    report_checks -path_delay $kind -group_path_count 1 -format end
    if {$check eq "setup" && $corner ne "SS"} {
        puts "INFO  $check/$mode/$corner: worst slack [format %.1f $slack] ps, not judged at this corner"
        continue
    }
    set passed [expr {$slack >= 0.0}]
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $check/$mode/$corner: worst slack [format %.1f $slack] ps, total [format %.1f $total] ps over $endpoints endpoints"
    if {!$passed} {
        incr failures
    }
}

if {$failures > 0} {
    puts "flat_timing: $mode at $corner FAILED"
    exit 1
}
puts "flat_timing: $mode at $corner passed"
exit 0
