# Utilization of a partition and the SLVT share of a level, from its DEF

source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE)
set failures 0

proc result {item passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $item: $text"
    if {!$passed} {
        incr failures
    }
}

# Areas and flavours
# Fill and decap cells are left out of both figures. Taps count in the utilization, as in the
# specification's definition, but not among the cells of the SLVT share, since they have no
# threshold choice.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set fill_cells $kit(fill_cells)
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
array set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$name in $fill_cells} {
        continue
    } elseif {$name eq $kit(tap_cell)} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        set cell_area [expr {$cell_area + $area}]
        incr flavours($flavour)
        incr cells
    } else {
        result cells 0 "[$inst getName] is a $name, of no known flavour"
    }
}
if {$cells == 0 || $core_area <= 0} {
    result cells 0 "no standard cells or no core area in $::env(DEF)"
    exit 1
}

# Utilization
# The partition is sized for 53% on the final layout, and the band around it is the one that
# its layout settings give (floorplan document, partition outline). Before routing the growth is
# still to come, so the figure is shown and the item counts as not measured, which fails.
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_text "[format %.2f $utilization]% (cells [format %.1f $cell_area], taps [format %.0f $tap_area], macros [format %.0f $macro_area] over [format %.0f $core_area] um2)"
source $::env(SETTINGS)
if {$layout(kind) ne "partition"} {
    puts "INFO  utilization: $utilization_text, no target at this level"
} elseif {$stage ne "final"} {
    puts "NOT MEASURED  utilization: $utilization_text at $stage, judged on the final layout only"
    incr failures
} else {
    lassign [lmap value $layout(utilization_band) { expr {100.0 * $value} }] low high
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        "$utilization_text, band [format %.2f $low] to [format %.2f $high]"
}

# SLVT share
set share [expr {100.0 * $flavours(SL) / $cells}]
result slvt [expr {$share <= $kit(slvt_max_pct)}] \
    "[format %.1f $share]% of $cells cells (RVT $flavours(R), LVT $flavours(L), SLVT $flavours(SL)), limit $kit(slvt_max_pct)%"

if {$failures > 0} {
    puts "utilization_slvt: $::env(LEVEL) FAILED, $failures items"
    exit 1
}
puts "utilization_slvt: $::env(LEVEL) passed"
exit 0
