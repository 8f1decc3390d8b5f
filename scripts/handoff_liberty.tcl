# Timing model of one level in the scan shift mode at one corner, from its final layout

source $::env(KIT_TCL)
set output $::env(VIEW_FILE)
set corner [string toupper $::env(CORNER)]
file mkdir [file dirname $output]

read_db $::env(DB_IN)

# Libraries of the corner
# The top's model holds the partitions through the partition's shift model of the same corner.
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_${corner}_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}

# Constraints behind the tree
# As for the functional views, set_driving_cell stays out, because the model would count the
# port's driver into every arc.
set channel [open $::env(SDC) r]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc [file join [file dirname $output] model_[string tolower $corner].sdc]
set channel [open $model_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc

# The flow's own extraction of the routed wires, as for the functional views
read_spef $::env(SPEF)
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_shift_[string tolower $corner] -cell_name $name $output
