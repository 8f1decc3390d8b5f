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
# The flow repairs hold at the stream outputs 45 ps beyond their budget, the most by which flat
# timing at FF reads them below the flow: about 1 ps of clock offset, 33 ps of reconvergence
# credit from the flow's reference register sharing the slice's tree, and 9 ps that the flow
# reads more on the slice's output path than sign-off's extraction gives in shift.
set layout(flow_output_hold) {45 {st_tvalid st_tdata* st_tkeep* st_tlast}}
