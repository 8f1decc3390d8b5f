# Wire RC before routing: the platform's values, then the values fitted to this level's extraction

source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

# A level's own table wins over its module's, so that a grade keeps its fit apart from release
# 1.3's of the same module.
set rc_folder [file join [file dirname [file normalize [info script]]] rc]
set rc_fitted [file join $rc_folder [[ord::get_db_block] getName].tcl]
if {[info exists ::env(LEVEL)] && [file exists [file join $rc_folder $::env(LEVEL).tcl]]} {
    set rc_fitted [file join $rc_folder $::env(LEVEL).tcl]
}
if {[file exists $rc_fitted]} {
    source $rc_fitted
    puts "rc: wire values of [file tail $rc_fitted]"
} else {
    puts "rc: platform wire values, no fitted table"
}
