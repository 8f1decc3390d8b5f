# Setup slack of every endpoint, in the layout stages' endpoint report format

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load_timing.tcl]

report_checks -path_delay max -format end -group_path_count 1000000 > $::env(ENDPOINTS)
puts "endpoint_slacks: $design at $corner on $::env(PARASITICS_SOURCE) parasitics, written to $::env(ENDPOINTS)"
