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
set spare_cluster [dict create]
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
        dict set spare_cluster $inst $cluster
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

# Input state of a spare
# tied: on a spare tie net, whose one driver is the tie pin of a spare tie cell. driven: one other
# driver, a cell or an input port. open: no net, no driver or several.
proc input_state {iterm} {
    global tie_pin ties
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    set drivers [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? "port" : [continue]} }]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        }
    }
    if {[llength $drivers] != 1} {
        return open
    }
    set driver [lindex $drivers 0]
    if {$driver ne "port" && [[$driver getMTerm] getName] eq $tie_pin && [$driver getInst] in $ties} {
        return tied
    }
    return driven
}

# Used spares
# A change in metal only uses a spare by driving one of its inputs from logic. The tie rules then
# hold for the unused spares alone, and a cluster with a used spare is no longer whole.
set used {}
set unused {}
set input_states [dict create]
foreach inst $spares {
    set states {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend states [[$iterm getMTerm] getName] [input_state $iterm]
    }
    dict set input_states $inst $states
    if {"driven" in [dict values $states]} {
        lappend used $inst
    } else {
        lappend unused $inst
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

# Used and left by cluster and kind
set kinds [lmap {kind cell count} $layout(spare_mix) { set kind }]
set tally [dict create]
foreach inst $spares {
    dict incr tally [dict get $spare_cluster $inst],[dict get $spare_kind $inst],[expr {$inst in $used ? "used" : "left"}]
}
puts "INFO  [format %-8s cluster] [join [lmap kind $kinds { format %6s $kind }] ""] [format "%6s %6s" used left]  (used/left)"
set whole_clusters {}
foreach cluster $clusters {
    set row {}
    set used_count 0
    set left_count 0
    foreach kind $kinds {
        set used_kind [expr {[dict exists $tally $cluster,$kind,used] ? [dict get $tally $cluster,$kind,used] : 0}]
        set left_kind [expr {[dict exists $tally $cluster,$kind,left] ? [dict get $tally $cluster,$kind,left] : 0}]
        append row [format %6s $used_kind/$left_kind]
        incr used_count $used_kind
        incr left_count $left_kind
    }
    if {$used_count == 0 && $left_count > 0} {
        lappend whole_clusters $cluster
    }
    puts "INFO  [format %-8s $cluster] $row [format "%6d %6d" $used_count $left_count][expr {$used_count ? "" : "  whole"}]"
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
    set share [expr {100.0 * [llength $unused] / $own_cells}]
    set counted [expr {[llength $used] == 0 ? "[llength $spares] spares" : "[llength $unused] unused spares"}]
    result spares:share [expr {$share >= 1.0}] \
        "[format %.2f $share]% ($counted over $own_cells cells of the top's own logic), at least 1%"
}

# Tie connections
# Every input of an unused spare must be tied, and every input of a used one driven or tied.
set untied {}
set undriven {}
foreach inst $spares {
    dict for {pin state} [dict get $input_states $inst] {
        if {$inst in $unused && $state ne "tied"} {
            lappend untied "[$inst getName]/$pin"
        } elseif {$state eq "open"} {
            lappend undriven "[$inst getName]/$pin"
        }
    }
}
set overloaded {}
set unloaded 0
set largest_load 0
foreach tie $ties {
    set net [[$tie findITerm $tie_pin] getNet]
    set loads 0
    if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set largest_load [expr {max($largest_load, $loads)}]
    if {$loads == 0} {
        incr unloaded
    } elseif {$loads > $layout(spare_tie_fanout)} {
        lappend overloaded "[$tie getName] ($loads)"
    }
}
set problems {}
if {[llength $spares] == 0} {
    lappend problems "no spares"
}
if {[llength $untied] > 0} {
    lappend problems "[llength $untied] inputs of unused spares not on a spare tie net ([first_names $untied])"
}
if {[llength $undriven] > 0} {
    lappend problems "[llength $undriven] inputs of used spares without a single driver ([first_names $undriven])"
}
if {[llength $overloaded] > 0} {
    lappend problems "tie nets over $layout(spare_tie_fanout) loads: [first_names $overloaded]"
}
set tied_text [expr {[llength $used] == 0 ? "every spare input on a spare tie net" \
    : "every input of the [llength $unused] unused spares on a spare tie net, of the [llength $used] used ones driven"}]
if {[llength $problems] == 0} {
    result spares:ties 1 "$tied_text, largest load $largest_load, limit $layout(spare_tie_fanout), $unloaded tie cells without load"
} else {
    result spares:ties 0 [join $problems "; "]
}

# Open outputs of the unused spares
set driving {}
foreach inst $unused {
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
    set owner [expr {[llength $used] == 0 ? "spare" : "unused spare"}]
    result spares:open [expr {[llength $driving] == 0}] \
        [expr {[llength $driving] == 0 ? "no $owner output has a load or port" : "[llength $driving] $owner outputs loaded: [first_names $driving]"}]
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

# Centres of the unused spares, which are left for the next change
set spare_centres {}
foreach inst $unused {
    lappend spare_centres [list [dict get $spare_kind $inst] [centre $inst] [is_register [$inst getMaster]] \
        [dict get $spare_cluster $inst]]
}

# Reach of each unit
set unit_centres {}
set without_whole {}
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
        lappend without_whole $unit
        continue
    }
    set unit_centres [concat $unit_centres $centres]

    # Distance of every spare to the unit's nearest register, and of each cluster's farthest spare
    set distances [dict create]
    set reach [dict create]
    foreach spare $spare_centres {
        lassign $spare kind position flop cluster
        set nearest 1e9
        foreach register $centres {
            set nearest [expr {min($nearest, [manhattan $position $register])}]
        }
        dict lappend distances $kind $nearest
        if {![dict exists $reach $cluster] || $nearest > [dict get $reach $cluster]} {
            dict set reach $cluster $nearest
        }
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
    # The plan's distance holds for the layout that carries the spares. Once a change has used
    # some, the report states what is left near each unit.
    set complete_text [expr {$complete eq "" ? "no complete set" : "nearest complete set at [format %.1f $complete] um"}]
    set text "[llength $centres] registers, $complete_text, within $layout(spare_distance) um: [join $counts ", "]"
    if {[llength $used] == 0} {
        result spares:distance:$unit $passed $text
    } else {
        puts "INFO  spares:distance:$unit: unused spares only, $text"
    }

    set near [lmap cluster $whole_clusters {
        expr {[dict get $reach $cluster] <= $layout(spare_distance) ? $cluster : [continue]}
    }]
    puts "INFO  whole clusters within $layout(spare_distance) um of the $unit: [expr {[llength $near] ? [join $near ", "] : "none"}]"
    if {[llength $near] == 0} {
        lappend without_whole $unit
    }
}
set unit_count [expr {[llength $units] / 4}]
puts "INFO  units with a whole cluster within $layout(spare_distance) um: [expr {$unit_count - [llength $without_whole]}] of\
    $unit_count[expr {[llength $without_whole] ? ", none for [join $without_whole ", "]" : ""}]"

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
