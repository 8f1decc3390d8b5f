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

proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set values [lmap value [list $rise $fall] { expr {[string is double -strict $value] ? $value : [continue]} }]
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

# Extracted delays of the worst paths, one path per endpoint
read_spef $::env(SPEF)
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_property $path endpoint]
}
set endpoints [lrange $endpoints 0 [expr {$path_count - 1}]]
set extracted {}
foreach pin $endpoints {
    lappend extracted [arrival $pin]
}

# The same paths on the pre-route estimate with the layer values under test
source $::env(RC_TCL)
estimate_parasitics -placement
set errors {}
foreach pin $endpoints reference $extracted {
    set estimate [arrival $pin]
    if {$reference eq "" || $estimate eq "" || $reference <= 0} {
        continue
    }
    lappend errors [expr {abs($estimate - $reference) / $reference}]
}
if {[llength $errors] < 0.9 * [llength $endpoints] || [llength $endpoints] == 0} {
    puts "FAIL  paths: [llength $errors] of [llength $endpoints] paths have both delays"
    exit 1
}
set errors [lsort -real $errors]
set count [llength $errors]

# An estimate that did not replace the extraction would agree exactly.
if {[lindex $errors end] == 0.0} {
    puts "FAIL  paths: every estimated delay equals the extracted one, so the estimate did not take effect"
    exit 1
}
set median [lindex $errors [expr {$count / 2}]]
set p95 [lindex $errors [expr {min($count - 1, int(ceil(0.95 * $count)) - 1)}]]
set failures 0
foreach {item value limit} [list median $median $max_median p95 $p95 $max_p95] {
    set passed [expr {$value <= $limit}]
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $item: [format %.1f [expr {100 * $value}]]% over $count paths, limit [format %.0f [expr {100 * $limit}]]% ([file tail $::env(RC_TCL)])"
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
