# Netlist, one corner's libraries, parasitics and one mode's constraints, for the checks' own timing
#
# DESIGN is a level, or "flat" for the top with every partition's netlist linked in.

source $::env(KIT_TCL)
set design $::env(DESIGN)
set corner [string toupper $::env(CORNER)]

# Libraries of the corner
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_${corner}_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {$design eq "iqc_top"} {
    read_liberty $::env(PARTITION_LIB)
}

# Netlists
read_verilog $::env(NETLIST)
if {$design eq "flat"} {
    read_verilog $::env(PARTITION_NETLIST)
    link_design iqc_top
} else {
    link_design $design
}

# Constraints and parasitics
# A load set after the SPEF is timed wrongly until the SPEF is read again, so the SPEF comes
# behind the constraints.
proc read_parasitics {} {
    read_spef $::env(SPEF)
    foreach partition $::partitions {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }
}

set partitions {}
if {$design eq "flat"} {
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == iqc_branch" *] { get_full_name $cell }]]
    if {[llength $partitions] != 8} {
        puts "FAIL  link: [llength $partitions] partition instances in the flat netlist, not 8"
        exit 1
    }
}
read_sdc $::env(SDC)
read_parasitics

# Clock tree
# The tree counts as built once a clock buffer or inverter of the kit's clock lists drives part
# of a clock network. The port budgets then count from the mean register arrival, so the
# constraints are read again with the tree marked as built. Before the tree the clocks stay
# ideal, as in the layout stages.
set clock_cells [concat $kit(clock_buffers) $kit(clock_inverters)]
set tree_cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $clock_cells} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            incr tree_cells
        }
    }
}
set tree_built [expr {$tree_cells > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_parasitics
}

puts "loaded $design at $corner: $::env(PARASITICS_SOURCE) parasitics, constraints $::env(SDC),\
    [expr {$tree_built ? "clock tree of $tree_cells cells" : "no clock tree"}]"
