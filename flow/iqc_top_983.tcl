# Layout settings of the top at speed grade 983

# The grade keeps release 1.3's settings of the top except for those below. Its outline follows
# from the partition's, which is release 1.3's.
source [file join [file dirname [info script]] iqc_top.tcl]
set layout(module) iqc_top
