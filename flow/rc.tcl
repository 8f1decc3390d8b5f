# Wire RC before routing: the platform's values, then the values fitted to this level's extraction

source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

set rc_fitted [file join [file dirname [file normalize [info script]]] rc [[ord::get_db_block] getName].tcl]
if {[file exists $rc_fitted]} {
    source $rc_fitted
}
