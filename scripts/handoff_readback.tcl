# Worst setup and hold of one level, mode and corner, timed from the hand-off folder alone
# The hand-off names a level's files after its module, CELL.

source $::env(KIT_TCL)
set cell $::env(CELL)
set corner [string toupper $::env(CORNER)]
set handoff $::env(HANDOFF_DIR)

# Hand-off files of the session
set files [list [file join $handoff $cell $cell.v] [file join $handoff $cell $::env(SDC_NAME)] \
    [file join $handoff $cell ${cell}_[string tolower $corner].spef]]
if {[info exists ::env(PARTITION_LIB_NAME)]} {
    lappend files [file join $handoff iqc_branch $::env(PARTITION_LIB_NAME)]
}
foreach path $files {
    if {![file isfile $path]} {
        puts "handoff_readback: FAILED, $path is missing"
        exit 1
    }
}
lassign $files netlist sdc spef partition_lib

# The kit's cells of the corner and the memories' models
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_${corner}_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}

# Settings that make the layout tool's timer read as sign-off's, where the build gives a file of them
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
    if {![file isfile $::env(TIMER_SETTINGS)]} {
        puts "handoff_readback: FAILED, the timer settings $::env(TIMER_SETTINGS) are missing"
        exit 1
    }
    source $::env(TIMER_SETTINGS)
}

# Design from the hand-off
# A load set after the SPEF is timed wrongly until the SPEF is read again, so the SPEF comes last.
if {$partition_lib ne ""} {
    read_liberty $partition_lib
}
read_verilog $netlist
link_design $cell
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation

# Latency of the virtual clocks
# The port budgets count from the source latency of virtual clocks, and a timer can drop a virtual
# clock's latency. Each one is read back at the worst output that the clock captures and must be
# the value that the SDC sets.
set stated {}
set channel [open $sdc r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_clock_latency (?:-source )?(\S+) \[get_clocks \{(\S+)\}\]$} $line -> latency name]} {
        dict set stated $name $latency
    }
}
close $channel
foreach clock [all_clocks] {
    if {![$clock is_virtual]} continue
    set name [get_full_name $clock]
    set ends [sta::find_timing_paths -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    if {![dict exists $stated $name] || [llength $ends] == 0} {
        puts "handoff_readback: FAILED, [expr {[llength $ends] ? "the SDC sets no latency of $name" : "$name captures no path"}]"
        exit 1
    }
    set end [lindex $ends 0]
    set timed [sta::time_sta_ui [$end target_clk_delay]]
    puts [format "handoff_readback: %s, source latency %.4f ps, timed %.4f ps at %s" $name [dict get $stated $name] $timed \
        [get_full_name [$end pin]]]
    if {abs($timed - [dict get $stated $name]) > 0.001} {
        puts "handoff_readback: FAILED, $name is timed with another latency than its SDC sets"
        exit 1
    }
}

# Figures
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -digits 3 -format full_clock_expanded
report_checks -path_delay min -digits 3 -format full_clock_expanded
puts "handoff_readback: $cell, [file tail $sdc], $corner[expr {$partition_lib ne "" ? ", [file tail $partition_lib]" : ""}]"
puts [format "handoff_readback: worst setup %.4f ps, worst hold %.4f ps" $setup $hold]

set channel [open $::env(RESULT) w]
puts $channel [format "setup %.4f\nhold %.4f" $setup $hold]
close $channel
