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
