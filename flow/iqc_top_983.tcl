# Layout settings of the top at speed grade 983

# The grade keeps release 1.3's settings of the top except for those below. Its outline follows
# from the grade partition's.
source [file join [file dirname [info script]] iqc_top.tcl]
set layout(module) iqc_top

# Placement
# The timed placement put a buffer on most hops of the read buses between the staging FIFOs and
# on every read select, about 1,100 cells chosen before the cells had settled, and the count moved
# by a quarter from one placement seed to the next. These nets are held from it, so their repair
# comes after placement from the final places. That gives about a third as many cells and a faster
# read bus into the framer (run record "Grade 983, staging buffers").
set layout(place_held_nets) {read_first_n* read_second_n* read_sequence_n* read_carrier_n*}
set layout(place_held_drivers) {u_stage*.first_select*/QN u_stage*.second_select*/QN}

# Clock tree
# Part of the top's delay is a wire out along the north edge and back, about 100 um each way on
# M6 like the trunk's, so that the top's registers stay near the partitions' mean at FF as well
# as at SS. The aim is raised by 24 ps, because placement estimates read the top's tree and that
# wire 24 ps slower at SS, against the partitions' registers, than sign-off's extraction of the
# routed hierarchy does.
set layout(trunk_delay_wire) 100
set layout(trunk_aim_offset) 24

# Output hold in the flow
# The flow repairs hold at the stream outputs 25 ps beyond their budget. Its reference register for
# the budget, u_stage0.u_seq_table.read_step[0], shares the top's tree with the stream slice down
# to the tree's root buffer, which gives the flow 18 ps of reconvergence credit at FF that flat
# timing, whose reference sits in a partition, does not give. With no extra hold, flat timing read
# st_tdata[55] at -9.3 ps at FF in shift, and with 45 ps it padded the outputs so far that flat
# setup at SS read -11.6 ps on st_tkeep[5] (run record "Grade 983, closure").
# The margin is only right for that register, so it is named here. A register in the slice's own
# subtree would give about 15 ps more credit.
set layout(flow_output_hold) {25 {st_tvalid st_tdata* st_tkeep* st_tlast}}
set layout(flow_output_hold_reference) {u_stage0.u_seq_table.read_step[0]$_DFFE_PP_/CLK}

# Input hold in the flow
# The ECO round counts the top's port budgets from the hierarchy's mean (corners.tcl), but its own
# extraction reads the top's tree faster than sign-off's does: at FF the stream slice's registers
# sat 12 ps later in sign-off's extraction than in the flow's, and st_tready's path to
# u_stream_slice.lane_valid[4] read +7.6 ps in the flow and -1.45 ps in flat timing of the same
# layout (run record "Grade 983, flat hold at FF"). The flow therefore repairs hold on the stream's
# input 10 ps beyond its budget. Sign-off keeps the budget as specified.
set layout(flow_input_hold) {10 {st_tready}}
