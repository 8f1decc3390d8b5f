# Spare cells of the top against their plan in the layout settings, from a DEF

source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)
source [file join [file dirname [file normalize [info script]]] .. flow $::env(LEVEL).tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $item: $text"
    if {!$passed} {
        incr failures
    }
}

# First few names of a list, for the FAIL lines
proc first_names {names} {
    set text [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append text " and [expr {[llength $names] - 5}] more"
    }
    return $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Planned spares by name
set planned [dict create]
foreach {cluster x} $layout(spare_clusters) {
    foreach {kind cell count} $layout(spare_mix) {
        for {set number 0} {$number < $count} {incr number} {
            dict set planned spare_${cluster}_${kind}_$number [list $cluster $kind $cell]
        }
    }
}
set clusters [dict keys $layout(spare_clusters)]
lassign $kit(tie_low) tie_cell tie_pin

# Registers are cells with a clock pin. Clock gates have one too, but drive a GCLK output and
# are not registers.
proc is_register {master} {
    global register_masters
    set name [$master getName]
    if {![info exists register_masters($name)]} {
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        set register_masters($name) [expr {$clocked && [$master findMTerm GCLK] eq "NULL"}]
    }
    return $register_masters($name)
}

# Sort the instances
# Every spare_* name is kept apart from the top's own cells, so that a misnamed spare never
# counts as a register.
set spares {}
set ties {}
set spare_kind [dict create]
set cluster_cells [dict create]
set wrong_cells {}
set unplanned {}
set registers {}
set own_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[dict exists $planned $name]} {
        lassign [dict get $planned $name] cluster kind planned_cell
        if {$cell ne $planned_cell} {
            lappend wrong_cells "$name is a $cell"
        }
        lappend spares $inst
        dict set spare_kind $inst $kind
        dict lappend cluster_cells $cluster $inst
    } elseif {[regexp {^spare_(.+)_tie_[0-9]+$} $name -> cluster] && $cluster in $clusters} {
        if {$cell ne $tie_cell} {
            lappend wrong_cells "$name is a $cell"
        }
        lappend ties $inst
        dict lappend cluster_cells $cluster $inst
    } elseif {[string match spare_* $name]} {
        lappend unplanned $name
    } elseif {[$master isBlock] || $cell in $kit(fill_cells) || $cell eq $kit(tap_cell)} {
        continue
    } else {
        incr own_cells
        if {[is_register $master]} {
            lappend registers $inst
        }
    }
}

# Spares by kind
puts [format "INFO  %-8s %-22s %7s %8s" kind cell layout planned]
foreach {kind cell count} $layout(spare_mix) {
    set found [llength [lsearch -all -exact [dict values $spare_kind] $kind]]
    puts [format "INFO  %-8s %-22s %7d %8d" $kind $cell $found [expr {$count * [llength $clusters]}]]
}

# Spares by cluster
puts [format "INFO  %-8s %7s  %-32s %-16s %6s %6s %5s" cluster "plan x" "bounding box (um)" "centre (um)" flops gates ties]
foreach {cluster x} $layout(spare_clusters) {
    set cells [expr {[dict exists $cluster_cells $cluster] ? [dict get $cluster_cells $cluster] : {}}]
    set flops 0
    set gates 0
    set tie_count 0
    set box_text none
    set centre_text none
    if {[llength $cells] > 0} {
        lassign {1e9 1e9 -1e9 -1e9} x_low y_low x_high y_high
        foreach inst $cells {
            set box [$inst getBBox]
            set x_low [expr {min($x_low, [$box xMin] / double($dbu))}]
            set y_low [expr {min($y_low, [$box yMin] / double($dbu))}]
            set x_high [expr {max($x_high, [$box xMax] / double($dbu))}]
            set y_high [expr {max($y_high, [$box yMax] / double($dbu))}]
            if {$inst in $ties} {
                incr tie_count
            } elseif {[is_register [$inst getMaster]]} {
                incr flops
            } else {
                incr gates
            }
        }
        set box_text [format "(%.2f %.2f) (%.2f %.2f)" $x_low $y_low $x_high $y_high]
        set centre_text [format "(%.2f %.2f)" [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
    }
    puts [format "INFO  %-8s %7.1f  %-32s %-16s %6d %6d %5d" $cluster $x $box_text $centre_text $flops $gates $tie_count]
}

# Counts against the plan
set missing {}
dict for {name plan} $planned {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
    }
}
set problems {}
if {[llength $missing] > 0} {
    lappend problems "[llength $missing] of [dict size $planned] planned spares missing ([first_names $missing])"
}
if {[llength $wrong_cells] > 0} {
    lappend problems "wrong cells: [first_names $wrong_cells]"
}
if {[llength $unplanned] > 0} {
    lappend problems "spare names outside the plan: [first_names $unplanned]"
}
if {[llength $problems] == 0} {
    result spares:count 1 "[llength $spares] spares as planned in [llength $clusters] clusters, [llength $ties] tie cells"
} else {
    result spares:count 0 [join $problems "; "]
}

# Share of the top's own cells
if {$own_cells == 0} {
    result spares:share 0 "no standard cells of the top's own logic in $::env(DEF)"
} else {
    set share [expr {100.0 * [llength $spares] / $own_cells}]
    result spares:share [expr {$share >= 1.0}] \
        "[format %.2f $share]% ([llength $spares] spares over $own_cells cells of the top's own logic), at least 1%"
}

# Tie connections
# A spare input passes if its net has exactly one driver, the output pin of a spare tie cell.
set untied {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set drivers {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers $other
                }
            }
        }
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || [[$driver getMTerm] getName] ne $tie_pin || [$driver getInst] ni $ties} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set overloaded {}
set unused 0
set largest_load 0
foreach tie $ties {
    set net [[$tie findITerm $tie_pin] getNet]
    set loads 0
    if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set largest_load [expr {max($largest_load, $loads)}]
    if {$loads == 0} {
        incr unused
    } elseif {$loads > $layout(spare_tie_fanout)} {
        lappend overloaded "[$tie getName] ($loads)"
    }
}
set problems {}
if {[llength $spares] == 0} {
    lappend problems "no spares"
}
if {[llength $untied] > 0} {
    lappend problems "[llength $untied] spare inputs not on a spare tie net ([first_names $untied])"
}
if {[llength $overloaded] > 0} {
    lappend problems "tie nets over $layout(spare_tie_fanout) loads: [first_names $overloaded]"
}
if {[llength $problems] == 0} {
    result spares:ties 1 "every spare input on a spare tie net, largest load $largest_load, limit $layout(spare_tie_fanout), $unused tie cells without load"
} else {
    result spares:ties 0 [join $problems "; "]
}

# Open outputs
set driving {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend driving "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
if {[llength $spares] == 0} {
    result spares:open 0 "no spares"
} else {
    result spares:open [expr {[llength $driving] == 0}] \
        [expr {[llength $driving] == 0 ? "no spare output has a load or port" : "[llength $driving] spare outputs loaded: [first_names $driving]"}]
}

# Placement status
# DEF's FIXED is read into the database as FIRM.
set loose {}
foreach inst [concat $spares $ties] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
}
if {[llength $spares] == 0} {
    result spares:fixed 0 "no spares"
} else {
    result spares:fixed [expr {[llength $loose] == 0}] \
        [expr {[llength $loose] == 0 ? "[llength $spares] spares and [llength $ties] tie cells FIXED" : "[llength $loose] not FIXED: [first_names $loose]"}]
}

# Units of the top's own logic
# name, pattern, exception and the rule as printed. The data words of a staging FIFO are left out
# of its control.
set units [list \
    framer {^u_framer\.} {^u_framer\.u_arbiter\.} "u_framer.* except u_framer.u_arbiter.*" \
    arbiter {^u_framer\.u_arbiter\.} {} "u_framer.u_arbiter.*" \
    "stream slice" {^u_stream_slice\.} {} "u_stream_slice.*" \
    "top ring node" {^u_ring_node\.} {} "u_ring_node.*"]
for {set branch 0} {$branch < $layout(partition_count)} {incr branch} {
    lappend units "sequence table $branch" "^u_stage$branch\\.u_seq_table\\." {} "u_stage$branch.u_seq_table.*"
}
for {set branch 0} {$branch < $layout(partition_count)} {incr branch} {
    lappend units "staging FIFO control $branch" "^u_stage$branch\\." "^u_stage$branch\\.(u_seq_table\\.|entry)" \
        "u_stage$branch.* except u_stage$branch.u_seq_table.* and u_stage$branch.entry*"
}

# Spare centres
set spare_centres {}
foreach inst $spares {
    lappend spare_centres [list [dict get $spare_kind $inst] [centre $inst] [is_register [$inst getMaster]]]
}

# Reach of each unit
set unit_centres {}
foreach {unit pattern exception rule} $units {
    set centres {}
    foreach inst $registers {
        set name [$inst getName]
        if {[regexp $pattern $name] && ($exception eq "" || ![regexp $exception $name])} {
            lappend centres [centre $inst]
        }
    }
    if {[llength $centres] == 0} {
        result spares:distance:$unit 0 "no register matches $rule"
        continue
    }
    set unit_centres [concat $unit_centres $centres]

    # Distance of every spare to the unit's nearest register
    set distances [dict create]
    foreach spare $spare_centres {
        lassign $spare kind position
        set nearest 1e9
        foreach register $centres {
            set nearest [expr {min($nearest, [manhattan $position $register])}]
        }
        dict lappend distances $kind $nearest
    }

    # The nearest complete set lies as far as the farthest kind's last needed spare.
    set complete 0.0
    set counts {}
    set passed 1
    foreach {kind cell count} $layout(spare_mix) {
        set sorted [lsort -real [expr {[dict exists $distances $kind] ? [dict get $distances $kind] : {}}]]
        if {[llength $sorted] < $count} {
            set complete ""
        } elseif {$complete ne ""} {
            set complete [expr {max($complete, [lindex $sorted [expr {$count - 1}]])}]
        }
        set within [llength [lmap distance $sorted { if {$distance > $layout(spare_distance)} continue; set distance }]]
        if {$within < $count} {
            set passed 0
        }
        lappend counts "$kind $within/$count"
    }
    set complete_text [expr {$complete eq "" ? "no complete set" : "nearest complete set at [format %.1f $complete] um"}]
    result spares:distance:$unit $passed \
        "[llength $centres] registers, $complete_text, within $layout(spare_distance) um: [join $counts ", "]"
}

# Farthest register from a spare flop
set spare_flops [lmap spare $spare_centres { if {![lindex $spare 2]} continue; lindex $spare 1 }]
if {[llength $spare_flops] == 0 || [llength $unit_centres] == 0} {
    puts "INFO  spare flop reach: no spare flop or no register of the units"
} else {
    set farthest 0.0
    foreach register $unit_centres {
        set nearest 1e9
        foreach flop $spare_flops {
            set nearest [expr {min($nearest, [manhattan $register $flop])}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    puts "INFO  spare flop reach: [format %.1f $farthest] um from the farthest of [llength $unit_centres] unit registers to its nearest spare flop"
}

if {$failures > 0} {
    puts "spare_cells: $::env(LEVEL) failed"
    exit 1
}
puts "spare_cells: $::env(LEVEL) passed"
exit 0
