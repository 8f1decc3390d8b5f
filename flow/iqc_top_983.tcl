# Layout settings of the top at speed grade 983

# The grade keeps release 1.3's settings of the top except for those below. Its outline follows
# from the partition's, which is release 1.3's.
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
