# Buffers and inverters that repair put into a level, by net group, cause and stage

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set this_stage $::env(STAGE)

# Stage of each instance
# STAGE_DEFS holds stage names and DEF files of the earlier stages, oldest first. An instance
# belongs to the first stage whose DEF holds its name, else to the stage of DB.
set first_stage [dict create]
set stage_names {}
if {[info exists ::env(STAGE_DEFS)]} {
    foreach {stage def} $::env(STAGE_DEFS) {
        lappend stage_names $stage
        set channel [open $def r]
        set in_components 0
        set count 0
        while {[gets $channel line] >= 0} {
            if {!$in_components} {
                if {[string match "COMPONENTS *" $line]} { set in_components 1 }
                continue
            }
            if {[string match "END COMPONENTS*" $line]} break
            if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
                set name [string map {\\ {}} $name]
                if {![dict exists $first_stage $name]} { dict set first_stage $name $stage }
                incr count
            }
        }
        close $channel
        if {$count == 0} {
            error "repair_buffers: no components read from $def"
        }
    }
}
lappend stage_names $this_stage

proc stage_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::first_stage $name]} { return [dict get $::first_stage $name] }
    return $::this_stage
}

# Repair cells
# Synthesis names its cells _N_, and the clock tree stage names its own cells, so every other
# buffer, inverter or hold cell is taken as inserted by repair. The name's prefix gives the
# command that made it. The timed placement rebuffers long and critical nets under the same
# prefix as setup repair, so the stage tells the two apart. Slew and capacitance repairs share
# one prefix and stay together. long_wire is the prefix of repeaters planned ahead of repair.
# Spare cells are no repair cells.
set prefix_causes {
    input       port
    output      port
    long_wire   plan
    load_slew   slew_cap
    fanout      fanout
    max_length  length
    wire        length
    rebuffer    setup
    split       setup
    remap       setup
    hold        hold
}
set clock_patterns {clkbuf* clkload* *_trunk_buffer_* *_delay_buffer_*}

proc is_buffer_master {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc cause_of {inst} {
    set name [$inst getName]
    foreach {prefix cause} $::prefix_causes {
        if {[string match "${prefix}*" $name]} {
            if {$cause eq "setup" && [stage_of $inst] eq "place"} { return placement }
            return $cause
        }
    }
    return unknown
}

set repair_cells [dict create]
set clock_cells 0
set clock_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_buffer_master $master]} continue
    set name [$inst getName]
    if {[regexp {^_[0-9]+_$} $name] || [string match spare_* $name]} continue
    set clock 0
    foreach pattern $clock_patterns {
        if {[string match $pattern $name]} { set clock 1 }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$clock} {
        incr clock_cells
        set clock_area [expr {$clock_area + $area}]
        continue
    }
    dict set repair_cells $inst [list [cause_of $inst] [stage_of $inst] $area]
}

proc is_repair {inst} {
    return [dict exists $::repair_cells $inst]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Net ends
# An end is a port (port:NAME), a partition pin (pin:INSTANCE/PIN), a pin of a scan flop's scan
# input or enable (scan:MODULE), or a module (mod:NAME) taken from a register's or a named
# cell's name. Synthesized logic has no module in its names, so its cone is searched to the
# next registers, ports or partition pins, up to a bound.
proc module_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_stage[0-9]+|g_stage_gate)} $name -> module]} { return stage }
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)\.} $name -> module]} { return $module }
    return ""
}

proc end_of_iterm {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return "pin:[$inst getName]/$pin" }
    set module [module_of [$inst getName]]
    if {[$iterm isInputSignal] && $pin in {SI SE}} { return "scan:$module" }
    if {$module ne ""} { return "mod:$module" }
    return ""
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    return {}
}

set cone_limit 48

proc cone_ends {start_inst direction} {
    set ends {}
    set seen [dict create $start_inst 1]
    set pending [list $start_inst]
    while {[llength $pending] && [dict size $seen] < $::cone_limit} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {$direction eq "back" && ![$iterm isInputSignal]} continue
            if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
            if {$direction eq "back"} {
                set driver [net_driver $net]
                if {![llength $driver]} continue
                lassign $driver kind object
                if {$kind eq "port"} { lappend ends "port:[$object getName]"; continue }
                set next [$object getInst]
                set end [end_of_iterm $object]
                if {$end ne "" || [[$next getMaster] isSequential]} { lappend ends $end; continue }
                if {![dict exists $seen $next]} { dict set seen $next 1; lappend pending $next }
            } else {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends "port:[$bterm getName]" }
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set next [$load getInst]
                    set end [end_of_iterm $load]
                    if {$end ne "" || [[$next getMaster] isSequential]} {
                        lappend ends $end
                        continue
                    }
                    if {![dict exists $seen $next]} { dict set seen $next 1; lappend pending $next }
                }
            }
        }
    }
    return [lsort -unique $ends]
}

# Root driver of a repair cell, through the repair cells ahead of it
proc root_of {inst} {
    set net [input_net $inst]
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {![llength $driver]} { return [list none {}] }
        lassign $driver kind object
        if {$kind eq "port"} { return [list port $object] }
        set source [$object getInst]
        if {![is_repair $source]} { return [list iterm $object] }
        set net [input_net $source]
    }
    return [list none {}]
}

# Loads of a net behind its repair cells, and the longest string of repair cells to one of them
proc tree_loads {net} {
    set loads {}
    set deepest 0
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$depth > $deepest} { set deepest $depth }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repair $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend pending [list $next [expr {$depth + 1}]] }
            } else {
                lappend loads [list iterm $iterm]
            }
        }
    }
    return [list $loads $deepest]
}

# A cell whose loads are all scan inputs, scan enables or scan outputs serves the chains alone,
# whatever the rest of its net does. Hold repair puts most of its cells on such branches.
proc scan_only {net} {
    if {$net eq "NULL"} { return 0 }
    lassign [tree_loads $net] loads deepest
    if {![llength $loads]} { return 0 }
    foreach load $loads {
        lassign $load kind object
        if {$kind eq "port"} {
            set end "port:[$object getName]"
        } else {
            set end [end_of_iterm $object]
        }
        if {![regexp {^(scan:|port:scan_out|pin:u_branch[0-9]+/scan_)} $end]} { return 0 }
    }
    return 1
}

# Net groups
# The first rule that matches names the group. Ends are those of the root driver and of the loads,
# each taken through synthesized logic where it has no name of its own.
proc group_of {root loads} {
    set sources {}
    lassign $root kind object
    if {$kind eq "port"} {
        lappend sources "port:[$object getName]"
    } elseif {$kind eq "iterm"} {
        set end [end_of_iterm $object]
        if {$end eq ""} {
            set sources [cone_ends [$object getInst] back]
        } else {
            lappend sources $end
        }
    }
    set sinks {}
    set scan_loads 1
    foreach load $loads {
        lassign $load kind object
        if {$kind eq "port"} {
            set end "port:[$object getName]"
        } else {
            set end [end_of_iterm $object]
            if {$end eq ""} {
                set scan_loads 0
                lappend sinks {*}[cone_ends [$object getInst] forward]
                continue
            }
        }
        if {![regexp {^(scan:|port:scan_out|pin:u_branch[0-9]+/scan_)} $end]} { set scan_loads 0 }
        lappend sinks $end
    }
    set sinks [lsort -unique $sinks]

    set from [join $sources " "]
    set to [join $sinks " "]
    if {[regexp {port:scan_|pin:u_branch[0-9]+/scan_out} $from] || ($scan_loads && [llength $loads])} {
        return scan
    }
    if {[regexp {port:(core|ring)_rst_n|mod:u_(core|ring)_reset_sync} $from]} { return resets }
    if {[regexp {port:ring_in|mod:u_ring_node|pin:u_branch[0-9]+/ring_out} $from]
            || [regexp {port:ring_out|pin:u_branch[0-9]+/ring_in} $to]} {
        return ring
    }
    if {([regexp {mod:stage} $from] && [regexp {mod:(u_framer|u_stream_slice)} $to])
            || ([regexp {mod:u_framer} $from] && [regexp {mod:stage} $to])} {
        return staging
    }
    if {[regexp {port:st_|mod:u_stream_slice} $from] || [regexp {port:st_|mod:u_stream_slice} $to]} { return stream }
    if {[regexp {port:bi[0-9]|pin:u_branch[0-9]+/bo_} $from] || [regexp {pin:u_branch[0-9]+/bi_} $to]} { return branch }
    return other
}

# Classification, one tree of repair cells at a time
set groups {port staging scan ring resets stream branch other}
set causes {port plan placement slew_cap fanout length setup hold unknown}
set group_of_cell [dict create]
set tree_depth [dict create]
foreach inst [dict keys $repair_cells] {
    if {[dict exists $group_of_cell $inst]} continue
    set root [root_of $inst]
    lassign $root kind object
    if {$kind eq "port"} {
        set root_net [$object getNet]
    } elseif {$kind eq "iterm"} {
        set root_net [$object getNet]
    } else {
        set root_net [input_net $inst]
    }
    lassign [tree_loads $root_net] loads deepest
    set group [group_of $root $loads]

    # Every repair cell of the tree shares its group.
    set pending [list $root_net]
    set members {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set member [$iterm getInst]
            if {[is_repair $member] && ![dict exists $group_of_cell $member]} {
                lappend members $member
                set next [output_net $member]
                if {$next ne "NULL"} { lappend pending $next }
            }
        }
    }
    if {![llength $members]} { set members [list $inst] }
    foreach member $members {
        set member_group $group
        if {[lindex [dict get $repair_cells $member] 0] eq "port"} {
            set member_group port
        } elseif {[scan_only [output_net $member]]} {
            set member_group scan
        }
        dict set group_of_cell $member $member_group
    }
    set key $group
    if {![dict exists $tree_depth $key] || [dict get $tree_depth $key] < $deepest} {
        dict set tree_depth $key $deepest
    }
}

# Tables
proc row {label values} {
    set line [format "%-10s" $label]
    foreach value $values { append line [format " %9s" $value] }
    puts $line
}

proc add_to {name key value} {
    upvar 1 $name sums
    if {[dict exists $sums $key]} { set value [expr {[dict get $sums $key] + $value}] }
    dict set sums $key $value
}

proc value_of {sums key} {
    if {[dict exists $sums $key]} { return [dict get $sums $key] }
    return 0
}

set count [dict create]
set area [dict create]
foreach {inst record} $repair_cells {
    lassign $record cause stage cell_area
    set group [dict get $group_of_cell $inst]
    foreach key [list "$group,$cause" "$group,total" "total,$cause" "total,total" "stage,$stage,$cause" "stage,$stage,total"] {
        add_to count $key 1
    }
    add_to area $group $cell_area
    add_to area total $cell_area
}

puts "repair_buffers: [$block getName] at $this_stage, [dict size $repair_cells] repair cells, $clock_cells clock tree cells ([format %.2f $clock_area] um2)"
puts ""
puts "By group and cause"
row group [concat $causes {total area_um2 chain}]
foreach group [concat $groups total] {
    set values {}
    foreach cause [concat $causes total] { lappend values [value_of $count "$group,$cause"] }
    lappend values [format %.2f [value_of $area $group]]
    if {$group eq "total"} {
        lappend values [tcl::mathfunc::max 0 {*}[dict values $tree_depth]]
    } elseif {[dict exists $tree_depth $group]} {
        lappend values [dict get $tree_depth $group]
    } else {
        lappend values 0
    }
    row $group $values
}
puts ""
puts "By stage of insertion and cause"
row stage [concat $causes total]
foreach stage $stage_names {
    set values {}
    foreach cause [concat $causes total] { lappend values [value_of $count "stage,$stage,$cause"] }
    row $stage $values
}

# Scan inputs
# The longest string of repair cells from each scan input to a load, with the causes along it
# and the distance it covers.
proc center {object} {
    if {[string match "*dbBTerm*" $object]} {
        set box [$object getBBox]
    } elseif {[string match "*dbITerm*" $object]} {
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc longest_string {net} {
    set best {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repair $inst]} {
            if {![llength $best]} { set best [list [list] $iterm] }
            continue
        }
        set next [output_net $inst]
        if {$next eq "NULL"} continue
        lassign [longest_string $next] cells load
        set cells [linsert $cells 0 $inst]
        if {[llength $cells] > [llength [lindex $best 0]]} { set best [list $cells $load] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![llength $best]} { set best [list [list] $bterm] }
    }
    return $best
}

puts ""
puts "Scan inputs: repair cells in series to the farthest-buffered load"
set worst ""
set worst_length -1
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} continue
    lassign [longest_string [$bterm getNet]] cells load
    set causes_along [dict create]
    foreach inst $cells { dict incr causes_along [lindex [dict get $repair_cells $inst] 0] }
    set load_name ""
    if {$load ne ""} {
        if {[string match "*dbBTerm*" $load]} {
            set load_name [$load getName]
        } else {
            set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    set distance 0.0
    set points [list [center $bterm]]
    foreach inst $cells { lappend points [center $inst] }
    if {$load ne ""} { lappend points [center $load] }
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set distance [expr {$distance + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts [format "  %-12s %3d cells to %-28s span %6.1f um, path %6.1f um, causes %s" \
        [$bterm getName] [llength $cells] $load_name $span $distance $causes_along]
    if {[llength $cells] > $worst_length} {
        set worst_length [llength $cells]
        set worst [list [$bterm getName] $cells]
    }
}
if {$worst ne ""} {
    lassign $worst port cells
    set masters [dict create]
    foreach inst $cells { dict incr masters [[$inst getMaster] getName] }
    puts "  worst $port: $worst_length cells, [lsort -stride 2 -index 1 -integer -decreasing $masters]"
}

# Cell list, for comparisons between runs
if {[info exists ::env(CELLS)] && $::env(CELLS) ne ""} {
    set channel [open $::env(CELLS) w]
    foreach {inst record} $repair_cells {
        lassign $record cause stage cell_area
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [dict get $group_of_cell $inst] $cause $stage] "\t"]
    }
    close $channel
}

# Power and electrical misses at one corner
# With CORNER set (SS, TT or FF), the level is timed with that corner's libraries and the default
# activities. Routed stages are extracted when RCX_RULES is given, the others estimated.
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    source $::env(KIT_TCL)
    set corner [string toupper $::env(CORNER)]
    foreach flavour {RVT LVT SLVT} {
        foreach lib $kit(libs_${corner}_$flavour) {
            read_liberty $lib
        }
    }
    foreach lib $kit(macro_libs) {
        read_liberty $lib
    }
    if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
        read_liberty $::env(PARTITION_LIB)
    }
    if {$clock_cells > 0} { set ::clock_tree_built 1 }
    read_sdc $::env(SDC)
    if {$clock_cells > 0} { set_propagated_clock [all_clocks] }
    source $::env(RC_TCL)
    if {$this_stage in {route final} && [info exists ::env(RCX_RULES)]} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        set parasitics extracted
    } else {
        estimate_parasitics -placement
        set parasitics estimated
    }

    # The design's power comes as internal, switching, leakage and total for the whole design,
    # then for sequential, combinational, clock, macro and pad cells. Standard cells are the whole
    # less macros and pads, which leaves the partitions out.
    set scene [sta::cmd_corner]
    set groups_power [sta::design_power $scene]
    set cell_power [expr {[lindex $groups_power 3] - [lindex $groups_power 19] - [lindex $groups_power 23]}]
    set repair_power [dict create]
    foreach {inst record} $repair_cells {
        set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        add_to repair_power [dict get $group_of_cell $inst] $power
        add_to repair_power total $power
    }
    puts ""
    puts "Power at $corner, $parasitics parasitics, default activities"
    puts [format "  standard cells %.3f mW, of which repair cells %.3f mW" [expr {$cell_power * 1e3}] \
        [expr {[value_of $repair_power total] * 1e3}]]
    foreach group $groups {
        if {[dict exists $repair_power $group]} {
            puts [format "  %-10s %.3f mW" $group [expr {[dict get $repair_power $group] * 1e3}]]
        }
    }
    puts "Limits at $corner: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
        [sta::max_fanout_violation_count] fanout misses"
    puts "Worst setup slack at $corner: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
