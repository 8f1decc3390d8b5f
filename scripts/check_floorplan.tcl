# Floorplan and scan check of a placed level against the flow's own settings

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source $::env(KIT_TCL)
source [file join $root flow $level.tcl]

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
set failures 0

proc result {item passed text} {
    global failures
    if {$passed} {
        puts "PASS  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Cells, taps and macros
set macros {}
set cells {}
set taps {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getName] in $kit(fill_cells)} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $kit(tap_cell)} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Outline and utilization
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$layout(kind) eq "partition"} {
    set ratio [expr {$die_height / $die_width}]
    result outline [expr {abs($ratio - $layout(aspect)) < 0.02 * $layout(aspect)}] \
        "die [format %.2f $die_width] x [format %.2f $die_height] um, height over width [format %.3f $ratio] (aim $layout(aspect))"

    # The final layout must sit in the band that row and site rounding leaves. Before the tree
    # and routing repairs it may lie lower by the growth still to come, never above the target.
    set target $layout(utilization)
    if {$stage eq "final"} {
        lassign $layout(utilization_band) low high
    } else {
        set low [expr {$target / (1.0 + $layout(growth)) - 0.02}]
        set high [expr {$target + 0.01}]
    }
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        "[format %.2f [expr {100 * $utilization}]]% at $stage, allowed [format %.2f [expr {100 * $low}]] to [format %.2f [expr {100 * $high}]]%"
} else {
    result outline [expr {[llength $macros] == $layout(partition_count)}] \
        "die [format %.2f $die_width] x [format %.2f $die_height] um, [llength $macros] partitions, utilization [format %.1f [expr {100 * $utilization}]]%"
}

# Macro placement
# A macro's pin side is where the centre of its signal pins lies. That side must face into
# the core, and the macro must stand flush with the edge that the settings give.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set best [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return $best
}

set opposite {east west west east north south south north}
if {$layout(kind) eq "partition"} {
    foreach {role master_name pattern edge share orientation} $layout(macros) {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            result macro:$role 0 "[llength $found] instances of $master_name match $pattern"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        if {$edge eq "east"} {
            set gap [expr {[$core xMax] - [$box xMax]}]
        } else {
            set gap [expr {[$box xMin] - [$core xMin]}]
        }
        set centre [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / [$core dy]}]
        set side [pin_side $inst]
        set facing [expr {$side eq [dict get $opposite $edge]}]
        set flush [expr {$gap >= 0 && $gap < 0.1 * $dbu}]
        set placed [expr {abs($centre - $share) < 0.05}]
        result macro:$role [expr {$facing && $flush && $placed}] \
            "[$inst getName] [$inst getOrient], [um $gap] um from the $edge edge, centre at [format %.2f $centre] of the core (aim $share), pins face $side"
    }
} else {
    set previous ""
    set ordered 1
    set facing 1
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
        regexp {(\d+)$} [$inst getName] -> index
        if {$previous ne "" && $index != $previous + 1} {
            set ordered 0
        }
        set previous $index
        if {[$inst getOrient] ne "R0"} {
            set facing 0
        }
    }
    result macro:order $ordered "partitions run west to east in branch order"
    result macro:orientation $facing "every partition stands R0, input pins south and output pins north"
}

# Keep-outs
# No cell stands in a macro's halo, and at the top none in the channels between partitions.
if {$layout(kind) eq "partition"} {
    set keep_x [expr {round([lindex $layout(macro_halo) 0] * $dbu) - 1}]
    set keep_y [expr {round([lindex $layout(macro_halo) 1] * $dbu) - 1}]
} else {
    set keep_x [expr {round($layout(channel) / 2.0 * $dbu) - 1}]
    set keep_y 0
}
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keep_x}]
    set x1 [expr {[$box xMax] + $keep_x}]
    set y0 [expr {[$box yMin] - $keep_y}]
    set y1 [expr {[$box yMax] + $keep_y}]
    foreach inst [concat $cells $taps] {
        set cell_box [$inst getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
}
result keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [um $keep_x] x [um $keep_y] um of a macro[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# Taps
# ASAP7 allows 30 um from any cell to a tap of its own row or of a row it shares a well with.
set row_height [[[lindex $taps 0] getMaster] getHeight]
foreach tap $taps {
    set box [$tap getBBox]
    lappend tap_rows([expr {[$box yMin] / $row_height}]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
set limit [expr {30.0 * $dbu}]
set far {}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {[$box yMin] / $row_height}]
    set nearest 1e12
    foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![info exists tap_rows($neighbour)]} {
            continue
        }
        foreach tap_x $tap_rows($neighbour) {
            set nearest [expr {min($nearest, abs($tap_x - $x))}]
        }
    }
    if {$nearest > $limit} {
        lappend far [$inst getName]
    }
}
result taps [expr {[llength $far] == 0}] "[llength $taps] taps, [llength $far] cells beyond 30 um of one"

# Pin sides
proc pin_place {name} {
    global block
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return ""
}

proc check_group {item edge first last patterns} {
    global block die dbu
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        set place [pin_place $name]
        if {$place eq ""} {
            lappend misplaced $name
            continue
        }
        lassign $place x y layer
        set tolerance [expr {0.2 * $dbu}]
        switch $edge {
            top    { set on [expr {abs($y - [$die yMax]) < $tolerance}]; set along [expr {($x - [$die xMin]) / double([$die dx])}] }
            bottom { set on [expr {abs($y - [$die yMin]) < $tolerance}]; set along [expr {($x - [$die xMin]) / double([$die dx])}] }
            left   { set on [expr {abs($x - [$die xMin]) < $tolerance}]; set along [expr {($y - [$die yMin]) / double([$die dy])}] }
            right  { set on [expr {abs($x - [$die xMax]) < $tolerance}]; set along [expr {($y - [$die yMin]) / double([$die dy])}] }
        }
        if {!$on || $along < $first - 0.005 || $along > $last + 0.005} {
            lappend misplaced $name
        }
    }
    result $item [expr {$count > 0 && [llength $misplaced] == 0}] \
        "$count ports on the $edge edge between [format %.3f $first] and [format %.3f $last][expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}

foreach {edge first last patterns} $layout(pin_groups) {
    check_group "pins:[lindex $patterns 0]" $edge $first $last $patterns
}
if {$layout(kind) eq "top"} {
    foreach macro $macros {
        regexp {(\d+)$} [$macro getName] -> index
        set box [$macro getBBox]
        set first [expr {([$box xMin] - [$die xMin]) / double([$die dx])}]
        set last [expr {([$box xMax] - [$die xMin]) / double([$die dx])}]
        check_group "pins:bi${index}_*" bottom $first $last [list bi${index}_*]
    }
}

# Routing layers
# Signal pins stay within the signal layers, supply pins on the grid's pin layer, and the
# grid's rails and straps on the kit's grid layers. Landing pads in via stacks are short and
# are not counted.
proc layer_index {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
lassign [split $layout(signal_layers) -] signal_low signal_high
set high [layer_index $signal_high]
set wrong {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set place [pin_place [$bterm getName]]
    if {$place eq ""} {
        continue
    }
    set layer [lindex $place 2]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
    } elseif {[layer_index $layer] > $high} {
        lappend wrong "[$bterm getName] on $layer"
    }
}
result layers:signal_pins [expr {[llength $wrong] == 0}] "signal pins at or below $signal_high[expr {[llength $wrong] ? ", over it: [lrange $wrong 0 4]" : ""}]"
set supply_layers [lsort -unique $supply_layers]
result layers:supply_pins [expr {$supply_layers eq $layout(grid_pins)}] "supply pins on [join $supply_layers {, }] (aim $layout(grid_pins))"

set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) < 2 * $dbu} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                lappend grid_layers [$layer getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
# A grade's level keeps its module's layer limits.
set module [expr {[info exists layout(module)] ? $layout(module) : $level}]
set allowed $kit(${module}_grid)
set stray [lmap layer $grid_layers { expr {$layer in $allowed ? [continue] : $layer} }]
result layers:grid [expr {[llength $grid_layers] > 0 && [llength $stray] == 0}] "grid on [join $grid_layers {, }] (allowed $allowed)"

# Decoding runs to END_DECODE, because a wire with a non-default rule holds RULE codes among its
# paths.
set routed_high 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode <= 2} {
            set routed_high [expr {max($routed_high, [[$decoder getLayer] getRoutingLevel])}]
        }
    }
}
result layers:signal_wires [expr {$routed_high <= $high}] \
    [expr {$routed_high == 0 ? "no signal wires yet" : "highest signal wire on routing level $routed_high, limit $signal_high"}]

# Scan chains
# Each chain is traced from its scan_in bit through SI and QN to its scan_out bit. Every flop
# of the level lies on exactly one chain, all of whose flops share its clock domain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master_name [[$source getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Loads of a net, through the buffers and inverters that repair adds
# The grade's top put 17 of them in series on its ring chain's scan input, which runs 900 um
# from the north edge to the ring node, so the walk goes 64 deep.
proc loads_through {net} {
    set loads {}
    set frontier [list $net]
    set ports {}
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set frontier $next
    }
    return [list $loads $ports]
}

# A spare flop stays off the chains while its clock pin is on its cluster's tie net (floorplan
# document, spare cells). A change that clocks it must stitch it into a chain of its clock.
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [regexp {^spare_.+_tie_[0-9]+$} [[$driver getInst] getName]]}]
}

set first_stage_pattern {(^|\.)stage1(\[[0-9]+\])?(\$.*)?$}
set scan_flops {}
set used_spares 0
foreach inst $cells {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        if {[clock_tied $inst]} {
            continue
        }
        incr used_spares
    }
    lappend scan_flops $inst
}
set on_chain [dict create]
foreach {domain ports} $layout(scan_chains) {
    foreach port $ports {
        set bterm [$block findBTerm "scan_in\[$port\]"]
        set net [$bterm getNet]
        set length 0
        set domains {}
        set ends_on ""
        set broken ""
        while {1} {
            lassign [loads_through $net] loads out_ports
            if {"scan_out\[$port\]" in $out_ports} {
                break
            }
            set next {}
            foreach iterm $loads {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] != 1} {
                set broken "[llength $next] scan inputs after $length flops"
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $on_chain $inst]} {
                set broken "loops at [$inst getName]"
                break
            }
            dict set on_chain $inst $port
            lappend domains [clock_root $inst]
            set ends_on [$inst getName]
            set net [[$inst findITerm QN] getNet]
            incr length
        }
        set domains [lsort -unique $domains]
        set first_stage_end [regexp $first_stage_pattern $ends_on]
        result scan:chain$port [expr {$broken eq "" && $domains eq [list $domain] && !$first_stage_end}] \
            "$length flops on [join $domains {, }] (aim $domain)[expr {$broken ne "" ? ", broken: $broken" : ""}][expr {$first_stage_end ? ", ends on the first stage $ends_on" : ""}]"
    }
}
set missed [lmap inst $scan_flops { expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]} }]
result scan:coverage [expr {[llength $missed] == 0}] \
    "[expr {[llength $scan_flops] - [llength $missed]}] of [llength $scan_flops] scan flops on the chains[expr {$used_spares ? ", $used_spares clocked spare flops among them" : ""}][expr {[llength $missed] ? ", off them: [lrange $missed 0 4]" : ""}]"

# scan_en must reach its loads through a buffer tree.
set widest 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$fanout > $widest} {
            set widest $fanout
            set widest_net [$net getName]
        }
    }
    set frontier $next
}
result scan:enable_tree [expr {$widest <= $layout(max_fanout)}] \
    "largest fanout in the scan_en tree $widest[expr {$widest > $layout(max_fanout) ? " on $widest_net" : ""}] (limit $layout(max_fanout))"

if {$failures > 0} {
    puts "check_floorplan: $level FAILED, $failures items"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
