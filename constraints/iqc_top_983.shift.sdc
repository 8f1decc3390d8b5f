# iqc_top at speed grade 983, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester drives both clock ports at 100 MHz, still with no known phase between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift is held on, so every register takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Core ports and chains, 4 ns each way
# Chains 8 and 13 are the ring chains, and every other chain is clocked by core_clk.
set core_outside [at_mean_arrival core_clk]
set core_chains {0 1 2 3 4 5 6 7 9 10 11 12}
set core_inputs [get_ports [concat {bi0_* bi1_* bi2_* bi3_* bi4_* bi5_* bi6_* bi7_* st_tready scan_en} [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]]
set core_outputs [get_ports [concat {st_tvalid st_tdata* st_tkeep* st_tlast} [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports and chains, 4 ns each way
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[8] scan_in[13]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8] scan_out[13]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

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
