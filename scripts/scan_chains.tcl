# Scan chain lengths and polarities of a placed or routed level, traced in its DEF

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
set failures 0

# Partition chains
# At the top a chain passes through each partition from scan_in[k] to scan_out[k]. Its length
# and polarity there come from the partition's own chain file.
set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
    set channel [open $::env(PARTITION_CHAINS) r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+([01])\s*$} $line -> chain length inverted]} {
            dict set partition_chains $chain [list $length $inverted]
        } elseif {[string trim $line] ne ""} {
            puts "FAIL  unreadable line in $::env(PARTITION_CHAINS): $line"
            exit 1
        }
    }
    close $channel
}

# Next stages of a net
# Returns {kind instance-or-port inverted} for each scan input, partition scan input or
# scan_out port that the net reaches through buffers and inverters. At the top a scan input crosses
# the die through a long string of repair buffers, so the search goes deep.
proc next_stages {net} {
    set found {}
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 256 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach item $frontier {
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*\]} [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    lappend found [list partition [list $inst $chain] $inverted]
                } elseif {$pin eq "SI"} {
                    lappend found [list flop $inst $inverted]
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
                    set load [[$inst findITerm Y] getNet]
                    if {$load ne "NULL"} {
                        lappend next [list $load [expr {[string match *INV $kind] ? !$inverted : $inverted}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Trace each chain
# A scan flop has QN only, so each flop inverts. Inverters on the way count as well.
set output [open $::env(CHAINS) w]
set chains [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    expr {[regexp {^scan_in\[(\d+)\]$} $name -> chain] ? $chain : [continue]}
}]]
if {[llength $chains] == 0} {
    puts "FAIL  no scan_in ports in $::env(DEF)"
    exit 1
}
set seen [dict create]
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set partitions 0
    set broken ""
    while {1} {
        if {$net eq "NULL"} {
            set broken "open after $length flops"
            break
        }
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            set broken "[llength $stages] next stages after $length flops"
            break
        }
        lassign [lindex $stages 0] kind target stage_inverted
        set inverted [expr {$inverted ^ $stage_inverted}]
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set broken "ends on $target"
            }
            break
        }
        if {$kind eq "partition"} {
            lassign $target inst partition_chain
            if {![dict exists $partition_chains $partition_chain]} {
                set broken "no length for chain $partition_chain of [$inst getName]"
                break
            }
            lassign [dict get $partition_chains $partition_chain] partition_length partition_inverted
            incr length $partition_length
            set inverted [expr {$inverted ^ $partition_inverted}]
            incr partitions
            set net [[$inst findITerm "scan_out\[$partition_chain\]"] getNet]
            continue
        }
        if {[dict exists $seen $target]} {
            set broken "loops at [$target getName]"
            break
        }
        dict set seen $target $chain
        incr length
        set inverted [expr {!$inverted}]
        set net [[$target findITerm QN] getNet]
    }
    if {$broken ne ""} {
        puts "FAIL  chain $chain: $broken"
        incr failures
        continue
    }
    puts "chain $chain: $length flops[expr {$partitions ? " through $partitions partitions" : ""}], output [expr {$inverted ? "inverted" : "true"}]"
    puts $output "$chain $length $inverted"
}
close $output

# Wrapper for the shift bench
# Every functional input is held at 0 and the resets are held inactive. The chain ports are
# 32 bits wide, so that one bench serves both levels.
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module scan_shift_dut (input core_clk, input ring_clk, input scan_en, input \[31:0\] scan_in, output \[31:0\] scan_out);"
set connections {}
set ports [lsort -unique [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    list [regsub {\[\d+\]$} [$bterm getName] ""] [$bterm getIoType]
}]]
foreach port $ports {
    lassign $port name direction
    switch -glob -- $name {
        core_clk - ring_clk - scan_en {
            set value $name
        }
        scan_in - scan_out {
            set value "$name\[[expr {[llength $chains] - 1}]:0\]"
        }
        *_rst_n {
            set value "1'b1"
        }
        default {
            set value [expr {$direction eq "INPUT" ? "'0" : ""}]
        }
    }
    lappend connections "    .$name\($value\)"
}
puts $wrapper "  [$block getName] dut ("
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper "  assign scan_out\[31:[llength $chains]\] = '0;"
puts $wrapper "endmodule"
close $wrapper

if {$failures > 0} {
    exit 1
}
exit 0
