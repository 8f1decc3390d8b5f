# Change in metal only on release 1.2's final top: RU_ID and its core-clock copy on spare cells
#
# The patched RTL adds the ring register RU_ID to the top node and its copy to the framer, which
# puts the copy in the high byte of PC_ID. Here that logic is drawn from the spare clusters beside
# the top node and in the framer's gap. No cell is added, removed, resized or moved. Spare inputs
# leave their tie nets for the nets below, the new flops join a clock leaf and a scan chain of
# their own clock, and only the changed nets are routed again.

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stem $::env(STEM)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
source [file join $flow_dir corners.tcl]
set_thread_count $::env(THREADS)

read_db $::env(DB_IN)
read_corner_libraries
set ::clock_tree_built 1
read_flow_sdc $::env(SDC) [file join $out_dir flow.sdc]
source $::env(RC_TCL)
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlist access
proc inst {name} {
    set object [[ord::get_db_block] findInst $name]
    if {$object eq "NULL"} { error "eco: no instance $name" }
    return $object
}

proc pin_net {inst_name pin} {
    set iterm [[inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return [[$iterm getNet] getName]
}

proc net {name} {
    set object [[ord::get_db_block] findNet $name]
    if {$object eq "NULL"} { error "eco: no net $name" }
    return $object
}

proc net_driver {name} {
    foreach iterm [[net $name] getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The signal of an input port where it reaches logic, behind its input and hold buffers
proc port_signal {port} {
    set name [[[$::block findBTerm $port] getNet] getName]
    while 1 {
        set loads {}
        foreach iterm [[net $name] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set master [[[[lindex $loads 0] getInst] getMaster] getName]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} $master]} { return $name }
        set name [[[[[lindex $loads 0] getInst] findITerm Y] getNet] getName]
    }
}

# Register names of release 1.2's netlist
set ring_node_output {u_ring_node.ring_out_data[%d]$_SDFFE_PP0P_}
set held_data {u_stream_slice.held_data[%d]$_DFFE_PP_}
set ring_reset_register {u_ring_reset_sync.rst$_DFF_P_}
set core_reset_register {u_core_reset_sync.rst$_DFF_P_}
set beat_zero_register {u_framer.current_beat[0]$_SDFFE_PP1P_}

# Existing nets
# Three terms of the top node's access decode are taken from its own logic. Each name is checked
# against its driver below, so the script stops on any other database.
set existing [dict create \
    valid         [port_signal ring_in_valid] \
    ring_reset_n  [pin_net $ring_reset_register QN] \
    core_reset_n  [pin_net $core_reset_register QN] \
    beat_zero_n   [pin_net $beat_zero_register QN] \
    idle_hop_low  _07287_ \
    register_7_4  _07292_ \
    read_access   _20226_ \
]
foreach bit {0 1 2 3 4 16 17 18 19 24 25 28 29 31} {
    dict set existing data$bit [port_signal "ring_in_data\[$bit\]"]
}
for {set bit 0} {$bit < 5} {incr bit} {
    dict set existing out_next$bit [pin_net [format $ring_node_output $bit] D]
    dict set existing header_next$bit [pin_net [format $held_data [expr {35 + $bit}]] D]
}

# ~done & hop[1:0] == 0, register[7:4] != 0, and ~done & hop == 0 & ~write
foreach {key cell} {idle_hop_low AND2x2_ASAP7_75t_R register_7_4 OR4x1_ASAP7_75t_R read_access INVx1_ASAP7_75t_R} {
    set driver [net_driver [dict get $existing $key]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
        error "eco: net [dict get $existing $key] is not the $key term of release 1.2's top node"
    }
}

# The change
# One row a spare: cluster, kind, function, output net, then input pins and their nets. A net in
# the list that is not an existing one is created. The ring register and its decode come from the
# cluster beside the top node, the bits cross the strip through one buffer in each cluster on the
# way, and the copy and the header terms come from the framer's cluster.
set change {
    ring   inv   "ring reset"                   ring_reset          {A ring_reset_n}
    ring   nor2  "register bits 17 and 18 low"  ru_id_decode_0      {A data17 B data18}
    ring   nor2  "register bits 19 to 23 low"   ru_id_decode_1      {A data19 B register_7_4}
    ring   nor2  "register bits 24 and 25 low"  ru_id_decode_2      {A data24 B data25}
    ring   nor2  "hop bits 2 and 3 low"         ru_id_decode_3      {A data28 B data29}
    ring   nand2 "register decode"              ru_id_decode_4      {A ru_id_decode_0 B ru_id_decode_1}
    ring   nand2 "register decode"              ru_id_decode_5      {A ru_id_decode_2 B data16}
    ring   nand2 "write access"                 ru_id_decode_6      {A ru_id_decode_3 B valid}
    ring   nand2 "write access"                 ru_id_decode_7      {A idle_hop_low B data31}
    ring   nor2  "register 0x001"               ru_id_select        {A ru_id_decode_4 B ru_id_decode_5}
    ring   nor2  "write access at this node"    ru_id_write_access  {A ru_id_decode_6 B ru_id_decode_7}
    ring   and2  "RU_ID write"                  ru_id_write         {A ru_id_select B ru_id_write_access}
    ring   and2  "RU_ID load"                   ru_id_load          {A ru_id_write B ring_reset_n}
    ring   nor2  "RU_ID hold"                   ru_id_hold          {A ru_id_write B ring_reset}
    ring   nand2 "RU_ID read"                   ru_id_read_n        {A ru_id_select B read_access}
    ring   nor2  "RU_ID read"                   ru_id_read          {A ru_id_read_n B ring_reset}

    ring   flop  "RU_ID bit 0"                  ru_id_n[0]          {D ru_id_next[0]}
    ring   flop  "RU_ID bit 1"                  ru_id_n[1]          {D ru_id_next[1]}
    ring   flop  "RU_ID bit 2"                  ru_id_n[2]          {D ru_id_next[2]}
    ring   flop  "RU_ID bit 3"                  ru_id_n[3]          {D ru_id_next[3]}
    ring   flop  "RU_ID bit 4"                  ru_id_n[4]          {D ru_id_next[4]}
    ring   inv   "RU_ID bit 0"                  ru_id[0]            {A ru_id_n[0]}
    ring   inv   "RU_ID bit 1"                  ru_id[1]            {A ru_id_n[1]}
    ring   inv   "RU_ID bit 2"                  ru_id[2]            {A ru_id_n[2]}
    ring   inv   "RU_ID bit 3"                  ru_id[3]            {A ru_id_n[3]}
    ring   inv   "RU_ID bit 4"                  ru_id[4]            {A ru_id_n[4]}
    ring   ao22  "RU_ID bit 0 next"             ru_id_next[0]       {A1 ru_id_load A2 data0 B1 ru_id_hold B2 ru_id[0]}
    ring   ao22  "RU_ID bit 1 next"             ru_id_next[1]       {A1 ru_id_load A2 data1 B1 ru_id_hold B2 ru_id[1]}
    ring   ao22  "RU_ID bit 2 next"             ru_id_next[2]       {A1 ru_id_load A2 data2 B1 ru_id_hold B2 ru_id[2]}
    ring   ao22  "RU_ID bit 3 next"             ru_id_next[3]       {A1 ru_id_load A2 data3 B1 ru_id_hold B2 ru_id[3]}
    ring   nand2 "RU_ID bit 4 next"             ru_id_load_4_n      {A ru_id_load B data4}
    ring   nand2 "RU_ID bit 4 next"             ru_id_hold_4_n      {A ru_id_hold B ru_id[4]}
    ring   nand2 "RU_ID bit 4 next"             ru_id_next[4]       {A ru_id_load_4_n B ru_id_hold_4_n}

    ring   ao21  "read data bit 0"              ring_out_next[0]    {A1 ru_id[0] A2 ru_id_read B out_next0}
    ring   ao21  "read data bit 1"              ring_out_next[1]    {A1 ru_id[1] A2 ru_id_read B out_next1}
    ring   and2  "read data bit 2"              ru_id_read_2        {A ru_id[2] B ru_id_read}
    ring   and2  "read data bit 3"              ru_id_read_3        {A ru_id[3] B ru_id_read}
    ring   and2  "read data bit 4"              ru_id_read_4        {A ru_id[4] B ru_id_read}
    ring   or2   "read data bit 2"              ring_out_next[2]    {A out_next2 B ru_id_read_2}
    ring   or2   "read data bit 3"              ring_out_next[3]    {A out_next3 B ru_id_read_3}
    ring   or2   "read data bit 4"              ring_out_next[4]    {A out_next4 B ru_id_read_4}

    b0b1   buf   "RU_ID bit 0 repeater"         ru_id_east_1[0]     {A ru_id[0]}
    b0b1   buf   "RU_ID bit 1 repeater"         ru_id_east_1[1]     {A ru_id[1]}
    b0b1   buf   "RU_ID bit 2 repeater"         ru_id_east_1[2]     {A ru_id[2]}
    b0b1   buf   "RU_ID bit 3 repeater"         ru_id_east_1[3]     {A ru_id[3]}
    b0b1   buf   "RU_ID bit 4 repeater"         ru_id_east_1[4]     {A ru_id[4]}
    b1b2   buf   "RU_ID bit 0 repeater"         ru_id_east_2[0]     {A ru_id_east_1[0]}
    b1b2   buf   "RU_ID bit 1 repeater"         ru_id_east_2[1]     {A ru_id_east_1[1]}
    b1b2   buf   "RU_ID bit 2 repeater"         ru_id_east_2[2]     {A ru_id_east_1[2]}
    b1b2   buf   "RU_ID bit 3 repeater"         ru_id_east_2[3]     {A ru_id_east_1[3]}
    b1b2   buf   "RU_ID bit 4 repeater"         ru_id_east_2[4]     {A ru_id_east_1[4]}
    b2b3   buf   "RU_ID bit 0 repeater"         ru_id_east_3[0]     {A ru_id_east_2[0]}
    b2b3   buf   "RU_ID bit 1 repeater"         ru_id_east_3[1]     {A ru_id_east_2[1]}
    b2b3   buf   "RU_ID bit 2 repeater"         ru_id_east_3[2]     {A ru_id_east_2[2]}
    b2b3   buf   "RU_ID bit 3 repeater"         ru_id_east_3[3]     {A ru_id_east_2[3]}
    b2b3   buf   "RU_ID bit 4 repeater"         ru_id_east_3[4]     {A ru_id_east_2[4]}

    framer inv   "core reset"                   core_reset          {A core_reset_n}
    framer inv   "beat 0"                       beat_zero           {A beat_zero_n}
    framer flop  "unit ID bit 0"                unit_id_n[0]        {D unit_id_next[0]}
    framer flop  "unit ID bit 1"                unit_id_n[1]        {D unit_id_next[1]}
    framer flop  "unit ID bit 2"                unit_id_n[2]        {D unit_id_next[2]}
    framer flop  "unit ID bit 3"                unit_id_n[3]        {D unit_id_next[3]}
    framer flop  "unit ID bit 4"                unit_id_n[4]        {D unit_id_next[4]}
    framer inv   "unit ID bit 0"                unit_id[0]          {A unit_id_n[0]}
    framer inv   "unit ID bit 1"                unit_id[1]          {A unit_id_n[1]}
    framer inv   "unit ID bit 2"                unit_id[2]          {A unit_id_n[2]}
    framer inv   "unit ID bit 3"                unit_id[3]          {A unit_id_n[3]}
    framer inv   "unit ID bit 4"                unit_id[4]          {A unit_id_n[4]}
    framer oa22  "unit ID bit 0 next"           unit_id_next[0]     {A1 core_reset A2 unit_id[0] B1 core_reset_n B2 ru_id_east_3[0]}
    framer oa22  "unit ID bit 1 next"           unit_id_next[1]     {A1 core_reset A2 unit_id[1] B1 core_reset_n B2 ru_id_east_3[1]}
    framer oa22  "unit ID bit 2 next"           unit_id_next[2]     {A1 core_reset A2 unit_id[2] B1 core_reset_n B2 ru_id_east_3[2]}
    framer oa22  "unit ID bit 3 next"           unit_id_next[3]     {A1 core_reset A2 unit_id[3] B1 core_reset_n B2 ru_id_east_3[3]}
    framer ao22  "unit ID bit 4 next"           unit_id_next[4]     {A1 core_reset A2 ru_id_east_3[4] B1 core_reset_n B2 unit_id[4]}
    framer ao21  "beat 0 bit 35"                    header_next[0]      {A1 unit_id[0] A2 beat_zero B header_next0}
    framer ao21  "beat 0 bit 36"                    header_next[1]      {A1 unit_id[1] A2 beat_zero B header_next1}
    framer ao22  "beat 0 bit 37"                    header_next[2]      {A1 unit_id[2] A2 beat_zero B1 header_next2 B2 header_next2}
    framer ao22  "beat 0 bit 38"                    header_next[3]      {A1 unit_id[3] A2 beat_zero B1 header_next3 B2 header_next3}
    framer ao22  "beat 0 bit 39"                    header_next[4]      {A1 unit_id[4] A2 beat_zero B1 header_next4 B2 header_next4}
}

# New D nets of the registers whose next state gains a term
set redirected {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend redirected [format $ring_node_output $bit] "ring_out_next\[$bit\]"
    lappend redirected [format $held_data [expr {35 + $bit}]] "header_next\[$bit\]"
}

# Routing state before the edits, so that only the changed nets are routed again
global_route -start_incremental

# Spares
# Each row takes the next free spare of its kind in its cluster. The spares and their tie nets
# are kept from repair, and the database refuses to connect a kept object, so the keep is lifted
# while they are rewired and set again at the end.
set touched [dict create]
proc touch {net_name} { dict set ::touched $net_name 1 }

proc signal_net {name} {
    if {[dict exists $::existing $name]} { set name [dict get $::existing $name] }
    set object [$::block findNet $name]
    if {$object eq "NULL"} {
        set object [odb::dbNet_create $::block $name]
        $object setSigType SIGNAL
    }
    touch $name
    return $object
}

proc release {iterm} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch [$old getName]
        $iterm disconnect
    }
}

set next_spare [dict create]
set used {}
set report {}
foreach {cluster kind function output pins} $change {
    set number [expr {[dict exists $next_spare $cluster.$kind] ? [dict get $next_spare $cluster.$kind] : 0}]
    dict set next_spare $cluster.$kind [expr {$number + 1}]
    set spare [inst spare_${cluster}_${kind}_$number]
    $spare setDoNotTouch 0
    lappend used $spare

    set connected {}
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        release $iterm
        $iterm connect [signal_net $net_name]
        lappend connected $pin
    }
    set output_pin [expr {$kind eq "flop" ? "QN" : "Y"}]
    [$spare findITerm $output_pin] connect [signal_net $output]

    # Every input of a gate is named in its row, and a flop's clock and scan pins follow below.
    foreach iterm [$spare getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $connected && !($kind eq "flop" && $pin in {CLK SE SI})} {
            error "eco: [$spare getName]/$pin has no net in the change"
        }
    }
    lappend report [list $cluster [$spare getName] [[$spare getMaster] getName] $function $output]
}

# Registers whose next state gains a term take it from the new gate.
foreach {register net_name} $redirected {
    set iterm [[inst $register] findITerm D]
    release $iterm
    $iterm connect [signal_net $net_name]
}

# Clocks
# Each new flop joins the nearest leaf net of its clock's free-running tree: the ring register on
# ring_clk, the copy on core_clk. A leaf qualifies only if it clocks registers and nothing else,
# since a net that feeds clock gates or buffers lies a level or more above the registers. A leaf
# takes a third new flop only if no other leaf qualifies: five on one leaf slowed it by 4 ps at
# FF, and the hold of the stream slice's input registers on that leaf with it.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_load [dict create]
proc nearest_leaf {flop clock} {
    lassign [centre $flop] x y
    set best {}
    foreach candidate [$::block getNets] {
        if {![string match "clknet_leaf_*_$clock" [$candidate getName]]} continue
        set sinks_only 1
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { set sinks_only 0 }
            if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] eq "NULL"} { set sinks_only 0 }
        }
        if {!$sinks_only} continue
        set driver [net_driver [$candidate getName]]
        lassign [centre [$driver getInst]] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {[dict exists $::leaf_load [$candidate getName]] && [dict get $::leaf_load [$candidate getName]] >= 2} {
            set distance [expr {$distance + 1e9}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
    return [lindex $best 1]
}

set flops {ring {} framer {}}
foreach spare $used {
    if {[$spare findITerm CLK] ne "NULL"} {
        regexp {^spare_([^_]+)_} [$spare getName] -> cluster
        dict lappend flops $cluster $spare
    }
}

foreach {cluster clock} {ring ring_clk framer core_clk} {
    foreach flop [dict get $flops $cluster] {
        set leaf [nearest_leaf $flop $clock]
        dict incr leaf_load [$leaf getName]
        set iterm [$flop findITerm CLK]
        release $iterm
        $iterm connect $leaf
        touch [$leaf getName]
        puts "eco: [$flop getName] on [$leaf getName]"
    }
}

# Scan
# The new flops of each clock go into one link of the nearest chain of that clock: the link into
# the nearest register on a leaf of that clock is cut, and the flops run through it in order.
# Links into or out of a reset synchronizer stay whole, because its first stage may feed nothing
# but the second. Each flop's scan enable comes from the nearest net of the scan_en tree that
# still has room under the flow's fanout limit.
proc enable_nets {} {
    set found {}
    set frontier [list [list [[$::block findBTerm scan_en] getNet] 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry object inverted
            set fanout 0
            foreach iterm [$object getITerms] {
                if {![$iterm isInputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
            set driver [net_driver [$object getName]]
            if {$driver ne "NULL" && !$inverted} {
                lappend found [list $object $fanout [centre [$driver getInst]]]
            }
        }
        set frontier $next
    }
    return $found
}

# The nearest net is the one with a pin nearest to the flop, since that sets the wire that the change
# adds. Every net of the top's scan_en tree is driven from the east end, so a cluster further west
# takes its enable through free spare buffers, one hop of at most enable_hop um to each, toward the
# flop. On release 1.5's top the west cluster's flops otherwise hung 630 um from their driver, with
# 1.47 ns of slew at SS.
proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] pin_x pin_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin_x $pin_y] }
    }
    return $best
}

set enable_repeaters 0
proc nearest_enable {flop} {
    lassign [centre $flop] x y
    set best {}
    foreach entry [enable_nets] {
        lassign $entry candidate fanout location
        if {$fanout >= $::layout(max_fanout)} continue
        set distance [lindex [nearest_pin $candidate $x $y] 0]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
    if {$best eq ""} { error "eco: no net of the scan_en tree has room for [$flop getName]" }
    set net [lindex $best 1]

    set hop [expr {round([setting enable_hop 120] * $::dbu)}]
    while {1} {
        lassign [nearest_pin $net $x $y] distance from_x from_y
        if {$distance <= $hop} break
        set step {}
        foreach candidate [$::block getInsts] {
            if {![regexp {^spare_[^_]+_buf_[0-9]+$} [$candidate getName]]} continue
            set input [[$candidate findITerm A] getNet]
            if {$input eq "NULL" || ![string match spare_*_tie_*_low [$input getName]]} continue
            lassign [centre $candidate] buffer_x buffer_y
            set reach [expr {abs($from_x - $buffer_x) + abs($from_y - $buffer_y)}]
            set left [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$reach > $hop || $left >= $distance} continue
            if {$step eq "" || $left < [lindex $step 0]} { set step [list $left $candidate] }
        }
        if {$step eq ""} { error "eco: no free spare buffer within [setting enable_hop 120] um on the way to [$flop getName]" }
        set buffer [lindex $step 1]
        $buffer setDoNotTouch 0
        set input [$buffer findITerm A]
        release $input
        $input connect $net
        touch [$net getName]
        set net [signal_net enable_$::enable_repeaters]
        [$buffer findITerm Y] connect $net
        lappend ::used $buffer
        regexp {^spare_([^_]+)_} [$buffer getName] -> cluster
        lappend ::report [list $cluster [$buffer getName] [[$buffer getMaster] getName] "scan enable toward [$flop getName]" enable_$::enable_repeaters]
        puts "eco: [$buffer getName] repeats the scan enable toward [$flop getName]"
        incr ::enable_repeaters
    }
    return $net
}

proc nearest_scan_register {flops clock} {
    lassign [centre [lindex $flops 0]] x y
    set best {}
    foreach candidate [$::block getInsts] {
        if {[string match spare_* [$candidate getName]] || [string match *reset_sync* [$candidate getName]]} continue
        set scan_in [$candidate findITerm SI]
        set clock_pin [$candidate findITerm CLK]
        if {$scan_in eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {![string match "clknet_leaf_*_$clock" [[$clock_pin getNet] getName]]} continue
        set link_driver [net_driver [[$scan_in getNet] getName]]
        if {$link_driver ne "NULL" && [string match *reset_sync* [[$link_driver getInst] getName]]} continue
        lassign [centre $candidate] candidate_x candidate_y
        set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
    return [lindex $best 1]
}

set chain_report {}
foreach {cluster clock} {ring ring_clk framer core_clk} {
    set group [dict get $flops $cluster]
    set target [nearest_scan_register $group $clock]
    set link [[$target findITerm SI] getNet]
    set previous $link
    foreach flop $group {
        foreach {pin net_object} [list SI $previous SE [nearest_enable $flop]] {
            set iterm [$flop findITerm $pin]
            release $iterm
            $iterm connect $net_object
            touch [$net_object getName]
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set iterm [$target findITerm SI]
    release $iterm
    $iterm connect $previous
    touch [$previous getName]
    lappend chain_report "eco: scan link [$link getName] into [$target getName] cut, [llength $group] flops of $clock between"
}
puts [join $chain_report "\n"]

# Nothing of the change may stay on a tie net.
foreach spare $used {
    foreach iterm [$spare getITerms] {
        set attached [$iterm getNet]
        if {$attached ne "NULL" && [string match spare_*_tie_*_low [$attached getName]]} {
            error "eco: [$spare getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
puts "eco: [llength $used] spares used, [dict size $touched] nets changed"

# Routing of the changed nets
# Their old wires go, and the router draws them again under the top's line-end rules, which the
# database's technology already holds.
lassign [split $layout(signal_layers) -] bottom_layer top_layer
proc route_touched {round} {
    dict for {name flag} $::touched {
        set object [$::block findNet $name]
        if {$object eq "NULL" || [$object isSpecial]} continue
        set wire [$object getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer \
        -output_drc [file join $::out_dir route_drc_$round.rpt] \
        -verbose 1
    set ::touched [dict create]
}
route_touched 0

# Hold
# A new path that misses hold at either corner by the stage's margin gets a spare buffer, the
# nearest free one, in front of its endpoint, and that net is routed again. Only paths that end
# on a net of the change are repaired here, so any other miss stops the stage.
set hold_margin [setting eco_hold_margin 5]
set changed_nets [lmap {cluster kind function output pins} $change {set output}]
foreach {register net_name} $redirected { lappend changed_nets $net_name }

proc free_buffers {} {
    set free {}
    foreach candidate [$::block getInsts] {
        if {![regexp {^spare_[^_]+_buf_[0-9]+$} [$candidate getName]]} continue
        set input [[$candidate findITerm A] getNet]
        if {$input ne "NULL" && [string match spare_*_tie_*_low [$input getName]]} { lappend free $candidate }
    }
    return $free
}

set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set misses [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -slack_max $hold_margin] {
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            set iterm [sta::sta_to_db_pin $pin]
            set driven [[$iterm getNet] getName]
            if {$driven in $changed_nets} {
                dict set misses $iterm $slack
            } elseif {$slack < 0} {
                error "eco: hold miss of $slack ps at [get_full_name $pin] on $driven, which the change did not touch"
            }
        }
    }
    if {[dict size $misses] == 0} break

    global_route -start_incremental
    dict for {iterm slack} $misses {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set driven [[$iterm getNet] getName]
        lassign [centre [$iterm getInst]] x y
        set best {}
        foreach candidate [free_buffers] {
            lassign [centre $candidate] candidate_x candidate_y
            set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
        }
        if {$best eq ""} { error "eco: no free spare buffer for the hold miss at $pin_name" }
        set buffer [lindex $best 1]
        $buffer setDoNotTouch 0
        set input [$buffer findITerm A]
        release $input
        $input connect [net $driven]
        touch $driven
        release $iterm
        set delayed [signal_net hold_$hold_buffers]
        $iterm connect $delayed
        [$buffer findITerm Y] connect $delayed
        lappend used $buffer
        lappend changed_nets hold_$hold_buffers
        regexp {^spare_([^_]+)_} [$buffer getName] -> cluster
        lappend report [list $cluster [$buffer getName] [[$buffer getMaster] getName] "hold delay of $pin_name" hold_$hold_buffers]
        puts "eco: hold miss of $slack ps at $pin_name, [$buffer getName] in front"
        incr hold_buffers
    }
    route_touched $round
}
puts "eco: $hold_buffers spare buffers for hold"
check_placement -verbose

# Spares and tie nets are kept again.
foreach spare $used { $spare setDoNotTouch 1 }
foreach object [$block getNets] {
    if {[string match spare_*_tie_*_low [$object getName]]} { $object setDoNotTouch 1 }
}

# Spares used, for the floorplan document's table
set channel [open [file join $out_dir spares_used.csv] w]
puts $channel "cluster,instance,cell,function,net"
foreach row $report {
    if {[string first , [join $row]] >= 0} { error "eco: a comma in the table row $row" }
    puts $channel [join $row ,]
}
close $channel

write_db [file join $out_dir $stem.odb]
write_def [file join $out_dir $stem.def]
write_verilog [file join $out_dir $stem.v]

# Checks and timing after the change
set wiring_faults [check_wiring]
drt::check_drc -output_file [file join $out_dir drc.rpt]
set markers 0
if {[file exists [file join $out_dir drc.rpt]]} {
    set channel [open [file join $out_dir drc.rpt] r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
puts "router violations $markers"
puts "wiring faults $wiring_faults"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef [file join $out_dir $stem.spef]
report_corners
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -through [get_nets {ru_id* unit_id* ring_out_next* header_next*}] \
        -group_path_count 5 -digits 1 > [file join $out_dir change_paths_$corner.rpt]
}
