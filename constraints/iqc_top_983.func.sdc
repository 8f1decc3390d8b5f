# iqc_top at speed grade 983, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 1016 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift is held off, so the functional paths through the scan muxes and the clock gates are timed.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {st_tvalid st_tdata* st_tkeep* st_tlast}]
set_load 4 [get_ports {ring_out_valid ring_out_data* scan_out*}]

source /opt/signoff/sdc.tcl

# Branch inputs from the front end
set core_outside [at_mean_arrival core_clk]
set branch_inputs [get_ports {bi0_* bi1_* bi2_* bi3_* bi4_* bi5_* bi6_* bi7_*}]
set_input_delay {*}$core_outside -max 500 $branch_inputs
set_input_delay {*}$core_outside -min 0 $branch_inputs

# Stream to the transport block
set_input_delay {*}$core_outside -max 625 [get_ports st_tready]
set_input_delay {*}$core_outside -min 0 [get_ports st_tready]
set_output_delay {*}$core_outside -max 625 [get_ports {st_tvalid st_tdata* st_tkeep* st_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {st_tvalid st_tdata* st_tkeep* st_tlast}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# The shift mode's budgets, with hold checked on the same wires as in shift.
set core_chains {0 1 2 3 4 5 6 7 9 10 11 12}
set core_chain_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_chain_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set ring_chain_inputs [get_ports {scan_in[8] scan_in[13]}]
set ring_chain_outputs [get_ports {scan_out[8] scan_out[13]}]
set_input_delay {*}$core_outside -max 4000 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 4000 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_chain_inputs
set_input_delay {*}$ring_outside -min 0 $ring_chain_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_chain_outputs
set_output_delay {*}$ring_outside -min 0 $ring_chain_outputs

# Nothing is captured from a chain while scan_en is low, so scan ports have no setup check here.
# Until the chains are stitched the scan inputs reach nothing and the outputs are tied, so the
# cut waits for them.
set chain_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
if {[llength $chain_loads]} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Asynchronous resets
# The top's own synchronizers and every partition's reset pins take the raw resets, so one core
# cycle bounds the wire from each port to them.
set_max_delay 1016 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1016 -ignore_clock_latency -to [get_pins {u_branch*/core_rst_n u_branch*/ring_rst_n}]
set_false_path -hold -to [get_pins {u_branch*/core_rst_n u_branch*/ring_rst_n}]

# RU_ID to the framer's copy
# The copy loads only while the core reset is asserted, and software writes RU_ID only before it
# releases that reset, so the ring register is static whenever the copy samples it. One core
# cycle bounds the skew between the five bits.
set_max_delay 1016 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
