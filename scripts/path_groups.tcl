# Worst setup paths of a placed level at SS, one line for each group of endpoints that differ only
# in their bit indices, for the run records' before-and-after tables
#
# Environment: KIT_TCL, DB_IN (a placed database), SDC, RC_TCL, GROUPS (how many, default 20),
# PARTITION_LIB (the top only)

source $::env(KIT_TCL)
read_db $::env(DB_IN)
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_SS_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}
read_sdc $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

set wanted [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : 20}]

# Endpoints, worst first
# An endpoint's group is its name with every bracketed index replaced by [*].
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set order {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set group [regsub -all {\[[0-9]+\]} $end {[*]}]
    set group [regsub {/[A-Z]+$} $group {}]
    set slack [get_property $path slack]
    if {![info exists worst($group)]} {
        lappend order $group
        set worst($group) $slack
        set start($group) [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]}]
        set count($group) 0
    }
    incr count($group)
}

puts [format "%-4s %9s %6s  %-60s %s" rank slack_ps ends endpoint_group worst_startpoint]
set rank 0
foreach group $order {
    incr rank
    if {$rank > $wanted} {
        break
    }
    puts [format "%-4d %9.1f %6d  %-60s %s" $rank $worst($group) $count($group) $group $start($group)]
}
puts "path_groups: [llength $paths] endpoints in [llength $order] groups"
