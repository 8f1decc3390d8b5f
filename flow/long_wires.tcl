# Output buffers of the top at their pins, and planned repeaters on the ring's return

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc output_buffer_of {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "place: no buffer drives [$bterm getName]"
}

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

# Buffers at the pins
# Timed placement leaves a buffer anywhere on the straight run between its driver and its pin,
# because either end gives the same wire length. Each one is put two rows inside the core at its
# pin, so that it drives the pin's load and not a run across the strip.
set margin [expr {2 * $row_height}]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    set inst [output_buffer_of $bterm]
    set width [[$inst getMaster] getWidth]
    set x [clamp [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core xMin] + $margin}] \
        [expr {[$core xMax] - $margin - $width}]]
    set y [clamp [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$core yMin] + $margin}] \
        [expr {[$core yMax] - $margin - $row_height}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Ring return
# ring_out_* leaves u_branch7 at the east end of the north strip and must reach the west edge. Each
# bit runs west along the strip's lowest rows and then down the west side to its pin. Repeaters
# split the run into equal spans of at most the planned length, and repair keeps off the bit.
lassign $layout(ring_return) patterns cell span
set repeater_master [[ord::get_db] findMaster $cell]
set span [expr {$span * $dbu}]
set repeaters 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $port] ? 1 : [continue]} }]]} continue

    set buffer [output_buffer_of $bterm]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "place: no driver on the ring return of $port" }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set run_y [expr {[$box yMax] + 2 * $row_height}]
    lassign [$buffer getOrigin] x1 y1
    set along [expr {abs($x0 - $x1)}]
    set length [expr {$along + abs($run_y - $y1)}]
    set count [expr {int(ceil($length / double($span))) - 1}]
    set step [expr {$length / double($count + 1)}]

    # A net never takes its repeater's name, because netlist readers refuse an instance and a
    # net of one name.
    set stem long_wire_[string map {[ _ ] {}} $port]
    set previous $net
    set kept [list $net]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$index * $step}]
        if {$distance <= $along} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
            set y $run_y
        } else {
            set x $x1
            set y [expr {$run_y + ($y1 > $run_y ? 1 : -1) * ($distance - $along)}]
        }
        set repeater [odb::dbInst_create $block $repeater_master ${stem}_$index]
        $repeater setLocation [expr {round($x)}] [expr {round($y)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${stem}_${index}_y]
        [$repeater findITerm Y] connect $previous
        lappend kept $repeater $previous
        incr repeaters
    }
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $previous
    $buffer setDoNotTouch 1

    # The database refuses connections to a kept object, so the keep comes last.
    foreach object $kept {
        $object setDoNotTouch 1
    }
}
puts "place: $repeaters repeaters ($cell) on the ring's return"
