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
# A grade's settings file sources release 1.3's first, so the groups of both are read.
set channel [open $settings_file r]
set text [read $channel]
close $channel
foreach {line base} [regexp -all -inline -line {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $text] {
    set channel [open [file join [file dirname $settings_file] $base] r]
    set text "[read $channel]\n$text"
    close $channel
}
set groups [regexp -all -inline {(?:[^\n]+\n?)+} $text]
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
# A report lists only the worst endpoints of each path group, so an endpoint that it leaves out
# had at least the best slack listed in its group. The lowest of those bounds over the groups is
# kept as the floor of every unlisted endpoint. A line that is neither a heading nor an endpoint
# fails the stage.
proc read_endpoints {report} {
    set channel [open $report r]
    set slacks [dict create]
    set best [dict create]
    set group ""
    set garbled 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {group (\S+)} $line -> name]} {
            set group $name
            continue
        }
        if {[regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trimright $line] -> endpoint required actual slack]} {
            if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
                dict set slacks $endpoint $slack
            }
            if {![dict exists $best $group] || $slack > [dict get $best $group]} {
                dict set best $group $slack
            }
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(Required|Endpoint|-+$)} $line]} {
            incr garbled
        }
    }
    close $channel
    set floor ""
    dict for {name slack} $best {
        set floor [expr {$floor eq "" ? $slack : min($floor, $slack)}]
    }
    return [list $slacks $floor $garbled]
}

# Consecutive stages
# An endpoint that the earlier report leaves out is compared with that report's floor.
set previous ""
foreach stage $stages {
    lassign [split $stage :] name report
    if {![file readable $report]} {
        result stage:$name 0 "cannot read $report"
        set previous ""
        continue
    }
    lassign [read_endpoints $report] slacks floor garbled
    if {$garbled > 0} {
        result stage:$name 0 "$garbled endpoint lines in $report could not be read"
        set previous ""
        continue
    }
    if {[dict size $slacks] == 0} {
        result stage:$name 0 "no endpoint lines in $report"
        set previous ""
        continue
    }
    if {$previous ne ""} {
        lassign $previous previous_name previous_slacks previous_floor
        set compared 0
        set worst_loss -1e9
        set misses {}
        dict for {endpoint slack} $slacks {
            if {[dict exists $previous_slacks $endpoint]} {
                set before [dict get $previous_slacks $endpoint]
            } else {
                set before $previous_floor
            }
            incr compared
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
    set previous [list $name $slacks $floor]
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
