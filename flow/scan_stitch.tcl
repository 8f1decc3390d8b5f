# Scan stitch by location or along the clock tree, one set of chains per clock domain

# By default each domain's flops are cut into as many columns of equal count as it has chains. A
# chain runs south down the west half of its column and back north up the east half, so that both
# of its ends lie near the scan pins on the north edge. Chains invert at every stage, because the
# kit's scan flops have QN only, so SI of each flop takes the QN net of the one before.
set db [ord::get_db]
set block [ord::get_db_block]

# The first stage of iqc_sync and iqc_reset_sync, by its register name. Its own second stage
# is put right behind it in the chain, so that no chain ends on it and its QN feeds no other
# flop.
set first_stage_pattern {(^|\.)stage1(\[[0-9]+\])?(\$.*)?$}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock root of a flop: the port at the end of its clock net, through buffers, inverters and
# clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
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

# The flop whose D the given QN net reaches, through buffers and inverters alone
proc follower_of {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master_name [[$inst getMaster] getName]
                if {$pin eq "D" && [$inst findITerm SI] ne "NULL"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops given as {inst x y} in bands along the longer side of their box, each band run the
# other way from the one before. The band width is about the spacing at which a snake through
# evenly spread points is shortest.
proc snake {items eastward} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    if {$width >= $height} {
        set along 1
        set across 2
        set span $height
        set low [tcl::mathfunc::min {*}$ys]
    } else {
        set along 2
        set across 1
        set span $width
        set low [tcl::mathfunc::min {*}$xs]
    }
    set band [expr {sqrt(2.0 * $width * $height / [llength $items])}]
    set bands [expr {max(1, int(round($span / $band)))}]
    set rows {}
    for {set index 0} {$index < $bands} {incr index} { lappend rows {} }
    foreach item $items {
        set row [expr {min($bands - 1, int(($bands * ([lindex $item $across] - $low)) / $span))}]
        lset rows $row [concat [lindex $rows $row] [list $item]]
    }
    set sequence {}
    set forward $eastward
    foreach row $rows {
        set direction [expr {$forward ? "-increasing" : "-decreasing"}]
        lappend sequence {*}[lsort -integer $direction -index $along $row]
        set forward [expr {!$forward}]
    }
    return $sequence
}

# Flops in the order of the clock tree
# The walk takes one leaf buffer's flops before it moves on, so that a link between two leaf
# buffers is left only where the walk leaves a subtree. Each step goes to the nearest item of the
# current net, a scan flop or the box of the scan flops behind a clock cell. Below a leaf buffer
# the flops follow by location alone, across its clock gates. A link between two gates of one
# leaf buffer carries little skew, and keeping each gate's flops together made the walk go back
# and forth between gates that share an area.
proc clock_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {[info exists ::in_domain([$inst getName])]} {
            if {$pin eq "CLK"} { lappend items [list flop $inst] }
        } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
            lappend items [list gate [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            lappend items [list buffer [[$inst findITerm Y] getNet]]
        }
    }
    return $items
}

# Scan flops behind a clock net, their box, and whether a buffer stands among them
proc subtree {net} {
    if {$net eq "NULL"} { return {{} {} 0} }
    set name [$net getName]
    if {[info exists ::subtrees($name)]} { return $::subtrees($name) }
    set flops {}
    set box {}
    set buffered 0
    foreach item [clock_items $net] {
        lassign $item kind object
        if {$kind eq "flop"} {
            lassign [centre $object] x y
            set item_flops [list $object]
            set item_box [list $x $y $x $y]
        } else {
            lassign [subtree $object] item_flops item_box item_buffered
            if {$kind eq "buffer" || $item_buffered} { set buffered 1 }
        }
        if {![llength $item_box]} continue
        lappend flops {*}$item_flops
        if {![llength $box]} {
            set box $item_box
        } else {
            lassign $box x0 y0 x1 y1
            lassign $item_box u0 v0 u1 v1
            set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        }
    }
    set ::subtrees($name) [list $flops $box $buffered]
    return $::subtrees($name)
}

proc nearest_first {flops} {
    set left [lmap inst $flops { list $inst {*}[centre $inst] }]
    while {[llength $left]} {
        lassign $::walk_position px py
        set best 0
        set best_distance inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        set left [lreplace $left $best $best]
        lappend ::walk_sequence $inst
        set ::walk_position [list $x $y]
    }
}

proc tree_walk {net} {
    lassign [subtree $net] flops box buffered
    if {!$buffered} {
        nearest_first $flops
        return
    }
    set items {}
    foreach item [clock_items $net] {
        lassign $item kind object
        if {$kind eq "flop"} {
            lassign [centre $object] x y
            lappend items [list $kind $object [list $x $y $x $y]]
        } elseif {[llength [lindex [subtree $object] 1]]} {
            lappend items [list $kind $object [lindex [subtree $object] 1]]
        }
    }
    while {[llength $items]} {
        lassign $::walk_position px py
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            lassign [lindex $item 2] x0 y0 x1 y1
            set distance [expr {max($x0 - $px, 0, $px - $x1) + max($y0 - $py, 0, $py - $y1)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind object
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ::walk_sequence $object
            set ::walk_position [centre $object]
        } else {
            tree_walk $object
        }
    }
}

# Chain ends behind the port buffers
# Before the port buffers the scan input's own net feeds the chain and the scan output takes the
# last QN itself. Afterwards the chain starts on the input buffer's output and ends on the output
# buffer's input.
proc chain_head {scan_in} {
    set net [$scan_in getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# The walk back from scan_out stops at a net that loads anything besides the way to the port. In
# the grade's partition a chain ended on the core reset synchronizer, and repair had put the port's
# path behind a buffer of the reset tree, so taking that buffer moved part of the reset.
proc chain_tail {scan_out} {
    set sink $scan_out
    set net [$scan_out getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] + [llength [$net getBTerms]] != 1} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    return $sink
}

proc feeds_port_buffer {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                && [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Chain order
# By default the flops are ordered by location alone. With layout(scan_order) set to clock_net,
# the flops of one clock net stay together, because a link between two gated nets carries the
# skew between their trees and needs hold cells. The clock tree stage stitches again with
# stitch_order set to clock_tree, once the leaves are known.
set order location
if {[info exists layout(scan_order)]} {
    set order $layout(scan_order)
}
if {[info exists stitch_order]} {
    set order $stitch_order
}

# Scan flops by domain
foreach domain [dict keys $layout(scan_chains)] {
    set flops($domain) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set root [clock_root $inst]
    if {![info exists flops($root)]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', which has no chains"
    }
    lappend flops($root) $inst
}

set stitched {}
set old_inputs {}
foreach {domain ports} $layout(scan_chains) {
    set count [llength $ports]
    set members $flops($domain)
    if {[llength $members] < $count} {
        error "scan_stitch: $domain has [llength $members] flops for $count chains"
    }

    set placed [lmap inst $members { list $inst {*}[centre $inst] }]
    set total [llength $placed]
    set chains {}
    if {$order eq "clock_tree"} {
        # One walk through the domain's tree from its first scan input, cut into chains of equal
        # count. A cut may split a leaf, so each chain adds at most one more link between leaves.
        array unset ::in_domain
        array unset ::subtrees
        foreach inst $members { set ::in_domain([$inst getName]) 1 }
        set pin_box [[lindex [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBPins] 0] getBBox]
        set ::walk_position [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set ::walk_sequence {}
        tree_walk [[$block findBTerm $domain] getNet]
        set sequence $::walk_sequence
        if {[llength $sequence] != $total || [llength [lsort -unique $sequence]] != $total} {
            error "scan_stitch: the walk through the $domain tree reached [llength $sequence] of its $total scan flops"
        }
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            lappend chains [lrange $sequence $first $last]
        }
    } elseif {$order eq "clock_net"} {
        # Flops of one clock net follow each other, snaking through the net's own area, and the
        # nets follow in the order of their mean x, west to east and back by turns. The list is
        # then cut into chains of equal count.
        set by_net [dict create]
        foreach item $placed {
            dict lappend by_net [[[[lindex $item 0] findITerm CLK] getNet] getName] $item
        }
        set nets {}
        dict for {net items} $by_net {
            set sum 0
            foreach item $items { incr sum [lindex $item 1] }
            lappend nets [list [expr {$sum / [llength $items]}] $net]
        }
        set sequence {}
        set eastward 1
        foreach entry [lsort -integer -index 0 $nets] {
            lappend sequence {*}[snake [dict get $by_net [lindex $entry 1]] $eastward]
            set eastward [expr {!$eastward}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            lappend chains [lmap item [lrange $sequence $first $last] { lindex $item 0 }]
        }
    } else {
        # Columns of equal count, then down the west half and up the east half
        set placed [lsort -integer -index 1 $placed]
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set column [lrange $placed $first $last]
            set middle [expr {[llength $column] / 2}]
            set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$middle - 1}]]]
            set up [lsort -integer -increasing -index 2 [lrange $column $middle end]]
            lappend chains [lmap item [concat $down $up] { lindex $item 0 }]
        }
    }

    # Synchronizer stages side by side
    foreach inst $members {
        if {![regexp $first_stage_pattern [$inst getName]]} {
            continue
        }
        set follower [follower_of [[$inst findITerm QN] getNet]]
        if {$follower eq ""} {
            continue
        }
        set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $follower }]
        set chains [lmap chain $chains {
            set at [lsearch -exact $chain $inst]
            if {$at >= 0} {
                set chain [linsert $chain [expr {$at + 1}] $follower]
            }
            set chain
        }]
    }

    # A chain must not end on a first stage, nor on a flop that already drives a port, directly or
    # through the port's buffer once placement has put it in.
    set chains [lmap chain $chains {
        set at [expr {[llength $chain] - 1}]
        while {$at > 0} {
            set inst [lindex $chain $at]
            set net [[$inst findITerm QN] getNet]
            set drives_port [expr {[llength [$net getBTerms]] > 0 || ($order eq "clock_tree" && [feeds_port_buffer $net])}]
            if {![regexp $first_stage_pattern [$inst getName]] && !$drives_port} {
                break
            }
            incr at -1
        }
        set tail [lindex $chain $at]
        concat [lreplace $chain $at $at] [list $tail]
    }]

    # Wiring
    foreach port $ports chain $chains {
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_stitch: no scan_in or scan_out bit $port"
        }
        if {$order eq "clock_tree"} {
            set previous [chain_head $scan_in]
        } else {
            set previous [$scan_in getNet]
        }
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                lappend old_inputs [$scan_input getNet]
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        if {$order eq "clock_tree"} {
            # The output buffer is kept from repair, so it is freed for the move alone.
            set sink [chain_tail $scan_out]
            if {$sink ne $scan_out} {
                set buffer [$sink getInst]
                set kept [$buffer isDoNotTouch]
                $buffer setDoNotTouch 0
                $sink disconnect
                $sink connect $previous
                $buffer setDoNotTouch $kept
            } else {
                $scan_out connect $previous
            }
            lappend stitched [list $port $domain [llength $chain]]
            continue
        }

        # scan_out leaves the tie cell that synthesis gave it
        set old_net [$scan_out getNet]
        $scan_out connect $previous
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set tie [driver_of $old_net]
            if {$tie ne "" && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy [$tie getInst]
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        lappend stitched [list $port $domain [llength $chain]]
    }
}

# Buffers left without loads
# A chain stitched again along the tree may leave a buffer that fed only an old link. It goes, and
# so does the net ahead of it if nothing else loads that net.
if {$order eq "clock_tree"} {
    set pending [lsort -unique [lmap net $old_inputs { $net getName }]]
    set removed 0
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend pending [$input getName] }
    }
    puts "scan_stitch: $removed buffers removed that fed old links only"
}

foreach item $stitched {
    lassign $item port domain length
    puts "scan_stitch: chain $port on $domain, $length flops"
}
