# Router settings of the top at speed grade 983, which are those of release 1.3's top
source [file join [file dirname [info script]] route_iqc_top.tcl]
