# Estimated parasitics of a placed level, written as SPEF for the flat checks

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

# The same layer values as the layout stages use before routing
source $::env(RC_TCL)
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "FAIL  no parasitics written to $::env(SPEF)"
    exit 1
}
puts "estimate_spef: [file size $::env(SPEF)] bytes in $::env(SPEF)"
