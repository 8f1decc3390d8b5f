# Layout settings of the branch partition at speed grade 983

# The grade keeps release 1.3's settings of the partition except for those below.
source [file join [file dirname [info script]] iqc_branch.tcl]
set layout(module) iqc_branch

# Floorplan
# Release 1.3's core, so that the grade's partition drops into the same top outline. The final
# layout must still land inside the utilization band (floorplan document, speed grade 983).
set layout(core_size) {72.738 146.610}

# Routing under the deck's line-end rules, as at the top, so that the partition leaves no
# M4.S.3/4/5 markers of its own
set layout(strict_line_ends) 1
