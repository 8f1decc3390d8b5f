# gatesyn script for one level at the slow corner, with its inputs named by the environment

source $env(KIT_TCL)
set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The first library sets the time unit, so RVT comes first and the memories (in ns) last.
foreach flavour {RVT LVT SLVT} {
    read_liberty {*}$kit(libs_SS_$flavour)
}
read_liberty {*}$kit(macro_libs)
set_dont_use $kit(dont_use_synthesis)
read_lef -tech $kit(tech_lef)
read_lef -library {*}$kit(cell_lefs) {*}$kit(macro_lefs)

# Design
set rtl_options {}
foreach parameter [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}] {
    lappend rtl_options -parameter $parameter
}
foreach module [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_FILES)

# Registers
# Keep every register of the RTL under its own name and polarity. The sign-off comparison with
# the RTL pairs registers by name, and it cannot follow registers that were merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# Clock gating and ties
# Only banks of 16 bits or more get a gate of their own. Smaller sets keep their multiplexers,
# which cuts the gates from about 900 to 300 per partition and leaves the tree fewer branches to balance.
set_clock_gating -cells $kit(clock_gate_synthesis) -min_bits 16
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)
set_port_buffer $kit(port_buffer)

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The hints folder holds the inner stages too, which guide the equivalence check.
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/synth.v

# Reports
report_results > $out/report.txt
report_cell_usage >> $out/report.txt
report_checks -path_count 20 -group_path_count 5 -fields {slew cap fanout} > $out/paths.txt
report_estimate > $out/estimate.txt
