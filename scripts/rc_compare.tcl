# Estimated against extracted delays of the worst setup paths of a routed level

source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_SS_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The requirement's agreement, as fractions of the extracted delay
set path_count 2000
set max_median 0.05
set max_p95 0.10

# Launch point of a path: the register or macro it starts from, or its input port
proc launch_object {path} {
    set start [get_property $path startpoint]
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_cells -of_objects $start]
}

# Path delay: data arrival at the endpoint less the arrival at the launch clock pin. A path
# from an input port counts from the port, so the input delay drops out too.
proc path_delay {path} {
    set points [get_property $path points]
    if {[llength $points] == 0} {
        return ""
    }
    set arrival [get_property [lindex $points end] arrival]
    set start [get_property $path startpoint]
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
        return [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    }
    set clock [get_name [get_property $path startpoint_clock]]
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        if {$clock ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} {
            continue
        }
        set latency [get_property $pin arrival_max_rise]
        if {![string is double -strict $latency]} {
            return ""
        }
        return [expr {$arrival - $latency}]
    }
    return ""
}

proc percentile {values fraction} {
    set count [llength $values]
    return [lindex $values [expr {max(0, min($count - 1, int(ceil($fraction * $count)) - 1))}]]
}

# Worst paths on the extraction, one per endpoint
read_spef $::env(SPEF)
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$path_count - 1}]]
set pairs {}
foreach path $paths {
    lappend pairs [list [launch_object $path] [get_property $path endpoint] [path_delay $path]]
}
puts "INFO  extracted: [llength $pairs] paths from $::env(SPEF)"

# The same start and end on the placement estimate of a table
proc compare {table} {
    global pairs
    uplevel #0 [list source $table]
    estimate_parasitics -placement
    set errors {}
    set signed {}
    set worst {}
    foreach pair $pairs {
        lassign $pair from to reference
        set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq "" || $reference eq "" || $reference <= 0} {
            continue
        }
        set estimate [path_delay $path]
        if {$estimate eq ""} {
            continue
        }
        set error [expr {($estimate - $reference) / $reference}]
        lappend errors [expr {abs($error)}]
        lappend signed $error
        lappend worst [list [expr {abs($error)}] [get_full_name $to] $estimate $reference]
    }
    set worst [lrange [lsort -real -decreasing -index 0 $worst] 0 4]
    return [list [lsort -real $errors] [lsort -real $signed] $worst]
}

proc summary {errors signed} {
    return "median [format %.1f [expr {100 * [percentile $errors 0.5]}]]%,\
        p95 [format %.1f [expr {100 * [percentile $errors 0.95]}]]%,\
        signed median [format %+.1f [expr {100 * [percentile $signed 0.5]}]]% over [llength $errors] paths"
}

# Table under test: what the layout stages source for this level
lassign [compare $::env(RC_TCL)] errors signed worst
set count [llength $errors]
if {$count < 0.9 * [llength $pairs] || [llength $pairs] == 0} {
    puts "FAIL  paths: $count of [llength $pairs] paths have both delays"
    exit 1
}

# An estimate that did not replace the extraction would agree exactly.
if {[lindex $errors end] == 0.0} {
    puts "FAIL  paths: every estimated delay equals the extracted one, so the estimate did not take effect"
    exit 1
}
puts "INFO  table under test: [summary $errors $signed]"
foreach item $worst {
    lassign $item error endpoint estimate reference
    puts "INFO    [format {%5.1f%%  %7.1f ps estimated, %7.1f ps extracted} [expr {100 * $error}] $estimate $reference]  $endpoint"
}

# A table fitted afresh to this layout, for information only, on the platform's values as the
# layout stages would take it
if {[info exists ::env(RC_REFIT)] && $::env(RC_REFIT) ne ""} {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    lassign [compare $::env(RC_REFIT)] refit_errors refit_signed
    if {[llength $refit_errors] > 0} {
        puts "INFO  refit [file tail $::env(RC_REFIT)]: [summary $refit_errors $refit_signed]"
    }
}

set median [percentile $errors 0.5]
set p95 [percentile $errors 0.95]
set failures 0
foreach {item value limit} [list median $median $max_median p95 $p95 $max_p95] {
    set passed [expr {$value <= $limit}]
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $item path-delay error: [format %.1f [expr {100 * $value}]]% over $count paths, limit [format %.0f [expr {100 * $limit}]]%"
    if {!$passed} {
        incr failures
    }
}
if {$failures > 0} {
    puts "rc_compare: FAILED"
    exit 1
}
puts "rc_compare: passed"
exit 0
