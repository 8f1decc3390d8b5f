#!/usr/bin/env tclsh
# Hand-off folder of the partition and one top, with its manifest

package require json
package require csv

if {[llength $argv] != 4} {
    puts stderr "usage: CORE_CLOCK='F MHz' handoff.tcl BUILD_DIR OUTPUT_DIR PARTITION_LEVEL TOP_LEVEL"
    exit 2
}
lassign $argv build_dir out_dir partition top
set levels [list $partition $top]
set corners {SS TT FF}

proc fail {text} {
    puts stderr "handoff: $text"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

if {$top eq $partition} {
    fail "the top's timing needs the partition's views, so one partition and one top are handed off together"
}

# A hand-off that stops leaves no folder behind.
file delete -force $out_dir

# Sign-off reports
# A report holds the SHA-256 sum of every file it judged. Every build file and constraint among
# them must still be the same, or the hand-off would not be the layout that was signed off. A
# change in metal only keeps its constraints in eco/.
foreach level $levels {
    set report_file [file join $build_dir signoff $level report.json]
    if {![file isfile $report_file]} {
        fail "no sign-off report $report_file; run make signoff first"
    }
    set report [json::json2dict [read_text $report_file]]
    set verdict($level) [dict get $report verdict]
    set cell($level) [dict get $report top]
    set period($level) [dict get $report figures period_core_clk_ns]
    set checked 0
    dict for {path sum} [dict get $report inputs] {
        if {![string match build/* $path] && ![string match constraints/* $path] && ![string match eco/* $path]} continue
        if {![file isfile $path]} {
            fail "$path, judged in $report_file, is missing"
        }
        if {[sha256 $path] ne $sum} {
            fail "$path has changed since the sign-off run of $report_file"
        }
        incr checked
    }
    if {$checked == 0} {
        fail "$report_file names no layout"
    }
    puts "handoff: $level, module $cell($level), sign-off verdict $verdict($level), $checked judged files unchanged"
}

# Core clock and SRAM power of the notes
# The clock is given as "F MHz" or "F MHz, timed at P ns", and the period that it names must be
# the one that both sign-off runs timed. The SRAMs' power comes from the partition's limits.
if {![info exists ::env(CORE_CLOCK)]} {
    fail "CORE_CLOCK, the functional views' core clock, is not set"
}
set core_clock $::env(CORE_CLOCK)
if {![regexp {^([0-9.]+) MHz(?:, timed at ([0-9.]+) ns)?$} $core_clock -> megahertz timed]} {
    fail "core clock \"$core_clock\" is neither \"F MHz\" nor \"F MHz, timed at P ns\""
}
set timed [expr {$timed ne "" ? $timed : 1000.0 / $megahertz}]
foreach level $levels {
    if {abs($period($level) - $timed) > 1e-6} {
        fail "sign-off timed $level at $period($level) ns, not at the $timed ns of $core_clock"
    }
}

set limits_file [file join signoff $partition.limits.toml]
if {![file isfile $limits_file]} {
    fail "no limits file $limits_file"
}
set sram_values [lsort -unique -real [lmap {line value} [regexp -all -inline -line {^macro_mw\.\S+\s*=\s*([0-9.]+)} [read_text $limits_file]] {set value}]]
if {[llength $sram_values] != 1} {
    fail "$limits_file gives [llength $sram_values] different SRAM powers, where one is expected"
}
set sram_mw [format %g [lindex $sram_values 0]]

# Files are named after the module, which the chip instantiates, and the manifest gives the
# sign-off level that each comes from. A change in metal only keeps its top's module name, so
# its files replace the top's files of the release before it one for one.
foreach level $levels {
    set netlist [file join $build_dir $level final final_logical.v]
    if {![regexp -line "^module $cell($level)\\s*\\(" [read_text $netlist]]} {
        fail "$netlist holds no module $cell($level), which the sign-off report of $level names"
    }
}

# Partition instances of the top, from its netlist
set top_netlist [file join $build_dir $top final final_logical.v]
set instances [regexp -all -inline -line "^\\s*$cell($partition)\\s+(\\S+)\\s*\\(" [read_text $top_netlist]]
set instances [lmap {line name} $instances {set name}]
if {[llength $instances] == 0} {
    fail "no instance of $cell($partition) in $top_netlist"
}
set instance_text "[lindex $instances 0] to [lindex $instances end]"

# Views
set sram_note "rests on the SRAMs' typical-only model"
set sram_corner_note "$sram_note, so the SRAM arcs are estimates at this corner"
set mode_note(func) "for the functional mode (scan_en held low, core_clk at $core_clock)"
set mode_note(shift) "for scan shift only (scan_en held high, both clocks at 100 MHz)"
set rows {}
proc add {file level kind corner mode signoff source note} {
    global rows
    lappend rows [list $file $level $kind $corner $mode $signoff $source $note]
}

# Timing models
# The build keeps each mode's models in a folder of their own under the same names, and the
# hand-off names the shift models apart. A partition's views carry its module's name, as the
# top's layout reads them, and a top's views its level's.
set view_name($partition) $cell($partition)
set view_name($top) $top
proc model_source {level mode corner} {
    global build_dir view_name
    set folder [expr {$mode eq "func" ? "views" : "views_shift"}]
    file join $build_dir $level final $folder $view_name($level)_[string tolower $corner].lib
}
proc model_name {name mode corner} {
    set infix [expr {$mode eq "func" ? "" : "shift_"}]
    return ${name}_$infix[string tolower $corner].lib
}

foreach level $levels {
    set final [file join $build_dir $level final]
    set name $cell($level)
    set partition_note [expr {$level eq $top ? "the partitions enter through $cell($partition)'s views of the same mode; " : ""}]

    add $name/$name.gds $name gds "" "" $level $final/final.gds \
        "power grid judged for static IR drop with each SRAM taken as $sram_mw mW (an estimate)"
    add $name/$name.lef $name lef "" "" $level $final/views/$view_name($level).lef ""

    foreach mode {func shift} {
        foreach corner $corners {
            set note [expr {$corner eq "TT" ? $sram_note : $sram_corner_note}]
            add $name/[model_name $name $mode $corner] $name liberty $corner $mode $level \
                [model_source $level $mode $corner] "$mode_note($mode); $partition_note$note"
        }
    }

    add $name/$name.v $name netlist "" "" $level $final/final_logical.v "without physical cells (fill, decap and tap)"
    add $name/$name.physical.v $name netlist "" "" $level $final/final.v "with the physical cells, as laid out"

    set parasitics [file join $build_dir signoff $level parasitics]
    foreach corner $corners {
        set note ""
        if {$corner ne "SS" && [sha256 $parasitics/$corner.spef] eq [sha256 $parasitics/SS.spef]} {
            set note "the same extraction as SS, since the sign-off extraction has one RC corner"
        }
        add $name/${name}_[string tolower $corner].spef $name spef $corner "" $level $parasitics/$corner.spef $note
    }

    # The standalone constraints of each corner name the register that sign-off took for the mean
    # clock arrival there, and the SDC's header gives its offsets from the mean.
    foreach mode {func shift} {
        foreach corner $corners {
            set sdc [file join $final sdc $level.$mode.$corner.sdc]
            set references [regexp -all -inline -line {^#   (\S+) reference: (\S+)$} [read_text $sdc]]
            if {[llength $references] == 0} {
                fail "$sdc names no reference register in its header"
            }
            set reference_text [join [lmap {line clock pin} $references { string cat "$clock from $pin" }] ", "]
            set note "standalone, loads no other file; port budgets resolved at $corner on the final layout with the sign-off extraction, counted from the register that sign-off took for the mean clock arrival ($reference_text)"
            if {$mode eq "shift"} {
                append note "; OpenSTA times the registers behind the clock gates only once the when condition of the gates' CLK to GCLK arc is taken out of the kit's SEQ Liberty, as sign-off does"
            }
            add $name/$name.$mode.[string tolower $corner].sdc $name sdc $corner $mode $level $sdc $note
        }
    }

    set verdict_note "verdict $verdict($level)"
    if {$verdict($level) ne "PASS"} {
        append verdict_note ", not signed off"
    }
    add $name/$name.signoff.json $name "sign-off report" "" "" $level [file join $build_dir signoff $level report.json] $verdict_note
}

# The partition's views as the top reads them for timing across the hierarchy
set final [file join $build_dir $partition final]
set name $cell($partition)
foreach mode {func shift} {
    foreach corner $corners {
        add $name/[model_name $name $mode $corner] $cell($top) "partition liberty" $corner $mode $partition \
            [model_source $partition $mode $corner] "$mode_note($mode); model of $instance_text in the top's own timing; $sram_note"
    }
}
add $name/$name.v $cell($top) "partition netlist" "" "" $partition $final/final_logical.v \
    "netlist of $instance_text for timing across the hierarchy"
foreach corner $corners {
    add $name/${name}_[string tolower $corner].spef $cell($top) "partition spef" $corner "" $partition \
        [file join $build_dir signoff $partition parasitics $corner.spef] "read once for each of $instance_text with read_spef -path"
}

# Copies and manifest
set manifest [list [csv::join {file level kind corner mode signoff source sha256 note}]]
foreach row $rows {
    lassign $row file level kind corner mode signoff source note
    set target [file join $out_dir $file]
    if {![file exists $target]} {
        if {![file isfile $source] || [file size $source] == 0} {
            fail "missing or empty view $source"
        }
        file mkdir [file dirname $target]
        file copy $source $target
        set file_sum($file) [sha256 $target]
    }
    lappend manifest [csv::join [list $file $level $kind $corner $mode $signoff $source $file_sum($file) $note]]
}

set channel [open [file join $out_dir manifest.csv] w]
puts $channel [join $manifest "\n"]
close $channel
puts "handoff: [array size file_sum] files of [join $levels " and "] in $out_dir, listed with [llength $rows] rows in $out_dir/manifest.csv"
