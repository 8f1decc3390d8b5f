# iqc_branch at speed grade 983, functional mode (times in ps, loads in fF)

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

# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Mode
# Scan shift is held off, so the functional paths through the scan muxes and the branch gate are timed.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Branch input from the front end
# The top's 500 ps budget, plus 30 ps for its port buffer and 10 ps for the wire over the south strip.
set core_outside [at_mean_arrival core_clk]
set branch_inputs [get_ports {bi_valid bi_first bi_carrier* bi_data*}]
set_input_delay {*}$core_outside -max 540 $branch_inputs
set_input_delay {*}$core_outside -min 0 $branch_inputs

# Branch output to the top's staging FIFO
# Both ends are registers. The staging register needs 30 ps of setup behind a 30 ps write select,
# the wire over the north strip takes 60 ps with its repeater, and 30 ps is left for the staging
# register's offset from the mean clock arrival.
set_output_delay {*}$core_outside -max 150 [get_ports {bo_valid bo_last bo_carrier* bo_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {bo_valid bo_last bo_carrier* bo_data*}]

# The staging FIFO's ready comes from a register, with 70 ps from clock to output and 80 ps of
# gate and wire.
set_input_delay {*}$core_outside -max 150 [get_ports bo_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bo_ready]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# The shift mode's budgets, with hold checked on the same wires as in shift.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_chain_inputs [get_ports scan_in[8]]
set ring_chain_outputs [get_ports scan_out[8]]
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
# Each reset enters through a two-stage synchronizer, so one core cycle bounds the wire to its first stage.
set_max_delay 1016 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The configuration and status shadows are held stable while their request synchronizes, and the
# handshake levels pass two-stage synchronizers. One core cycle bounds the skew between their bits.
set_max_delay 1016 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1016 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
