# Scan swap: every flip-flop becomes its mux-D scan twin, with SE on scan_en

# The kit's scan flops have QN only, like the plain flops that synthesis uses, so the swap keeps
# every functional connection. odb refuses swapMaster between masters with different pins, so
# each flop is rebuilt under its own name instead.
set scan_twins {
    {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s
    {^DFFLQNx(\d+)_ASAP7_75t_(\w+)$} SDFLx%s_ASAP7_75t_%s
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_insert: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set twin_count [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {pattern template} $scan_twins {
        if {[regexp $pattern $master_name -> drive flavour]} {
            set twin_name [format $template $drive $flavour]
        }
    }
    if {$twin_name eq ""} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_insert: no scan twin $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable_net
    if {$status ne "NONE"} {
        $inst setOrient $orientation
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    dict incr twin_count $twin_name
    incr swapped
}

# Clock gates
# A test enable that synthesis tied low is moved onto scan_en, so that shift clocks every
# register. Tie cells left without loads go.
set gates_moved 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SE]
    if {$test_enable eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$test_enable getNet]
    if {$net eq $scan_enable_net} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$net ne "NULL" && ($driver eq "" || ![string match TIELO* [[$driver getMaster] getName]])} {
        continue
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable_net
    incr gates_moved
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

puts "scan_insert: $swapped flops swapped, $gates_moved clock gates moved to scan_en"
dict for {twin count} $twin_count {
    puts "scan_insert:   $twin $count"
}

# Any plain flop left has no twin and would break a chain.
foreach register [all_registers -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {![[$inst getMaster] isBlock] && [$inst findITerm SE] eq "NULL"} {
        error "scan_insert: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
