# Layout settings of the branch partition at speed grade 983

# The grade keeps release 1.3's settings of the partition except for those below.
source [file join [file dirname [info script]] iqc_branch.tcl]
set layout(module) iqc_branch

# Floorplan
# On release 1.3's core the grade's final layout reached 53.86%, above that outline's band, since
# synthesis at 1.016 ns gives 3,345 um2 of cells where release 1.3 had 3,261. The outline is
# therefore derived again by release 1.3's rule, from the grade's synthesized area and the same
# growth (floorplan document, speed grade 983).

# Routing under the deck's line-end rules, as at the top, so that the partition leaves no
# M4.S.3/4/5 markers of its own
set layout(strict_line_ends) 1
