# Stage setup margins: each has a written reason, and no endpoint loses more than its margin
#
# Usage: tclsh scripts/stage_margins.tcl SETTINGS STAGE:REPORT ...  (stages in flow order)

# An endpoint that met timing at one stage may miss by at most this much at a later one.
set max_miss_ps 30.0

set settings_file [lindex $argv 0]
set stages [lrange $argv 1 end]
set failures 0

proc result {item passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $item: $text"
    if {!$passed} {
        incr failures
    }
}

# Margins and their reasons
# A margin's reason is the comment of its group of settings, and it must state the margin's
# value in ps.
if {![file readable $settings_file]} {
    puts "FAIL  settings: cannot read $settings_file"
    exit 1
}
set channel [open $settings_file r]
set groups [regexp -all -inline {(?:[^\n]+\n?)+} [read $channel]]
close $channel
set margins 0
foreach group $groups {
    foreach {line name value} [regexp -all -inline -line {^set layout\((\w+_setup_margin)\)\s+(\S+)} $group] {
        incr margins
        set comment [join [regexp -all -inline -line {^#.*$} $group] " "]
        result margin:$name [regexp "(^|\\D)$value ps" $comment] "$value ps[expr {[regexp "(^|\\D)$value ps" $comment] ? ", with its reason" : ", no comment in its group gives its reason"}]"
    }
}
if {$margins == 0} {
    result margins 0 "no stage setup margin in $settings_file"
}

# A stage script that falls back on a default margin has no written reason for it.
foreach script [glob -nocomplain -directory [file dirname $settings_file] *.tcl] {
    set channel [open $script r]
    set text [read $channel]
    close $channel
    foreach {match name value} [regexp -all -inline {setting\s+(\w+_setup_margin)\s+(\S+)\]} $text] {
        if {![regexp "set layout\\($name\\)" [join $groups ""]]} {
            result margin:$name 0 "[file tail $script] uses its default of $value ps, which no setting states with a reason"
        }
    }
}

# Endpoint slacks of one stage, the worst per endpoint
proc read_endpoints {report} {
    set channel [open $report r]
    set slacks [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint required actual slack]} {
            if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
                dict set slacks $endpoint $slack
            }
        }
    }
    close $channel
    return $slacks
}

# Consecutive stages
# Only endpoints that both reports list are compared, and a pair with none in common fails.
set previous ""
foreach stage $stages {
    lassign [split $stage :] name report
    if {![file readable $report]} {
        result stage:$name 0 "cannot read $report"
        set previous ""
        continue
    }
    set slacks [read_endpoints $report]
    if {[dict size $slacks] == 0} {
        result stage:$name 0 "no endpoint lines in $report"
        set previous ""
        continue
    }
    if {$previous ne ""} {
        lassign $previous previous_name previous_slacks
        set compared 0
        set worst_loss -1e9
        set misses {}
        dict for {endpoint slack} $slacks {
            if {![dict exists $previous_slacks $endpoint]} {
                continue
            }
            incr compared
            set before [dict get $previous_slacks $endpoint]
            set worst_loss [expr {max($worst_loss, $before - $slack)}]
            if {$before >= 0 && $slack < -$max_miss_ps} {
                lappend misses "$endpoint ($before to $slack ps)"
            }
        }
        if {$compared == 0} {
            result $previous_name-$name 0 "no endpoint in common"
        } else {
            result $previous_name-$name [expr {[llength $misses] == 0}] \
                "$compared endpoints compared, largest loss [format %.1f $worst_loss] ps, [llength $misses] met before and miss by more than $max_miss_ps ps[expr {[llength $misses] ? ", such as [lindex $misses 0]" : ""}]"
        }
    }
    set previous [list $name $slacks]
}
if {[llength $stages] < 2} {
    result stages 0 "[llength $stages] endpoint reports, at least two are needed"
}

if {$failures > 0} {
    puts "stage_margins: FAILED, $failures items"
    exit 1
}
puts "stage_margins: passed"
exit 0
