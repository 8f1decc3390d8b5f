# Spare cells of the top: clusters of flops and gates along the north strip for changes in metal only

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The clusters stand in the middle of the north strip, above the partitions.
set strip_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
}
set middle [expr {($strip_bottom + [$core yMax]) / 2}]

lassign $kit(tie_low) tie_cell tie_pin
set tie_master [[ord::get_db] findMaster $tie_cell]

# Each cluster's cells start on a grid of eight columns 1.5 um apart, every second row, and
# legalization finds them free sites nearby. All their inputs, clock pins too, are tied low, and
# their outputs stay open.
set columns 8
set column_pitch [expr {round(1.5 * $dbu)}]
foreach {cluster x} $layout(spare_clusters) {
    set center [expr {round($x * $dbu)}]
    set cells {}
    foreach {kind cell count} $layout(spare_mix) {
        set master [[ord::get_db] findMaster $cell]
        for {set number 0} {$number < $count} {incr number} {
            set index [llength $cells]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
            set column [expr {$index % $columns - $columns / 2}]
            set row [expr {$index / $columns - 4}]
            $inst setLocation [expr {$center + $column * $column_pitch}] \
                [expr {round($middle + 2 * $row * $row_height)}]
            $inst setPlacementStatus PLACED
            lappend cells $inst
        }
    }

    set ties 0
    set kept $cells
    set load $layout(spare_tie_fanout)
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$load == $layout(spare_tie_fanout)} {
                set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$ties]
                $tie setLocation {*}[$inst getOrigin]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_${cluster}_tie_${ties}_low]
                [$tie findITerm $tie_pin] connect $tie_net
                lappend kept $tie $tie_net
                incr ties
                set load 0
            }
            $iterm connect $tie_net
            incr load
        }
    }

    # The database refuses connections to a kept object, so the keep comes last.
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts "place: spare cluster $cluster at x $x um, [llength $cells] cells and $ties tie cells"
}

# Once legal, the spares stay where they are through every later stage.
proc fix_spare_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
