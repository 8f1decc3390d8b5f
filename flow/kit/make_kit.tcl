#!/usr/bin/env tclsh
# Kit views, cell lists and layer limits of both levels, from the installed ASAP7 platform
# Every list only takes cells, files or layers away from what the kit offers.

if {[llength $argv] != 1} {
    puts stderr "usage: make_kit.tcl OUTPUT_FOLDER"
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

set platform [file join $env(FLOW_HOME) platforms asap7]
set pdk [file join $env(PDK_ROOT) asap7]
set lib_dir [file join $platform lib NLDM]

proc fail {text} {
    puts stderr "make_kit: $text"
    exit 1
}

proc must_exist {path} {
    if {![file isfile $path]} { fail "missing kit file $path" }
    return $path
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

# Platform settings
# The platform's config.mk names the Liberty releases and the cells it bars, so we read them from there.
set config {}
set joined [string map [list "\\\n" " "] [read_text [must_exist [file join $platform config.mk]]]]
foreach line [split $joined "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*(\+?=|\?=|:=|=)\s*(.*)$} $line -> name operator value]} {
        if {$operator eq "+="} {
            dict lappend config $name {*}$value
        } elseif {![dict exists $config $name] || $operator ne "?="} {
            dict set config $name [regexp -all -inline {\S+} $value]
        }
    }
}
foreach name {WC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T DONT_USE_CELLS FILL_CELLS_T} {
    if {![dict exists $config $name]} { fail "platform config.mk has no $name" }
}

# Flavours and corners
set flavours {RVT R LVT L SLVT SL}
set corners {SS WC TT TC FF BC}

proc flavour_file {template tag} {
    global lib_dir
    set path [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $template]
    return [must_exist $path]
}

foreach {corner role} $corners {
    foreach {flavour tag} $flavours {
        set files {}
        foreach template [dict get $config ${role}_NLDM_LIB_FILES_T] {
            lappend files [flavour_file $template $tag]
        }
        set kit(libs_${corner}_${flavour}) $files
    }
}

# Macros
# Both memories have a typical view only, which every corner uses.
set macros {fakeram_256x64 fakeregfile_128x64}
set kit(macro_libs) {}
set kit(macro_lefs) {}
foreach macro $macros {
    lappend kit(macro_libs) [must_exist [file join $lib_dir $macro.lib]]
    lappend kit(macro_lefs) [must_exist [file join $platform lef $macro.lef]]
}

# Physical views
set kit(tech_lef) [must_exist [file join $platform lef asap7_tech_1x_201209.lef]]

# Line-end rules for the router
# The deck wants 40 nm between M4 or M5 line ends that lie within 48 nm across the tracks, and an
# overlap of at least 44 nm where two wires meet on adjacent tracks. The technology LEF looks only
# 40 nm across for the first, and its keep-out for the second reaches 24.25 nm to the side, which
# the 1 nm grid takes to the 24 nm gap between adjacent tracks, so it never applies. This copy
# widens the two to 48 nm and 25 nm on M4 and M5 and is otherwise the same file. A level reads it
# where its settings ask for it (layout(strict_line_ends)).
set rule_changes {
    "ENDOFLINE 0.025 WITHIN 0.04 " "ENDOFLINE 0.025 WITHIN 0.048 "
    "EXTENSION 0.048 0.02425 0.048" "EXTENSION 0.048 0.025 0.048"
}
set strict_lines {}
set changed 0
set layer ""
foreach line [split [read_text $kit(tech_lef)] "\n"] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {$layer in {M4 M5}} {
        set new_line [string map $rule_changes $line]
        if {$new_line ne $line} { incr changed }
        set line $new_line
    }
    lappend strict_lines $line
}
if {$changed != 4} { fail "expected 4 line-end rules on M4 and M5 in $kit(tech_lef), changed $changed" }
set kit(tech_lef_strict) [file normalize [file join $out_dir tech_strict_line_ends.lef]]
set channel [open $kit(tech_lef_strict) w]
puts -nonewline $channel [join $strict_lines "\n"]
close $channel
set kit(cell_lefs) {}
set kit(cell_gds) {}
set kit(cell_cdl) {}
foreach {flavour tag} $flavours {
    lappend kit(cell_lefs) [must_exist [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]]
    lappend kit(cell_gds) [must_exist [file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds]]
    lappend kit(cell_cdl) [must_exist [file join $pdk netlist asap7sc7p5t_28_${tag}.cdl]]
}

# Cell inventory
# A cell is usable only where the flavour's LEF draws it and its slow Liberty times it.
proc lef_macros {path} {
    regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $path]
}

proc liberty_cells {paths} {
    set cells {}
    foreach path $paths {
        set cell ""
        set pin ""
        foreach line [split [read_text $path] "\n"] {
            if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
                dict set cells $cell {outputs {} inputs {} flop 0 async 0 gate 0 function {}}
                set pin ""
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
            } elseif {[regexp {^\s*direction\s*:\s*(input|output)} $line -> direction] && $pin ne ""} {
                dict with cells $cell { lappend ${direction}s $pin }
            } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && $pin ne ""} {
                dict set cells $cell function $function
            } elseif {[regexp {^\s*ff\s*\(} $line]} {
                dict set cells $cell flop 1
            } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
                dict set cells $cell async 1
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell gate 1
            }
        }
    }
    return $cells
}

set all_cells {}
foreach {flavour tag} $flavours {
    set drawn [lmap {whole name} [lef_macros [lindex $kit(cell_lefs) [expr {[lsearch $flavours $tag] / 2}]]] { set name }]
    set timed [liberty_cells $kit(libs_SS_${flavour})]
    foreach name [lsort $drawn] {
        if {[dict exists $timed $name]} {
            dict set all_cells $name [dict merge [dict get $timed $name] [list flavour $flavour]]
        }
    }
}

proc cells_where {script} {
    global all_cells
    set found {}
    dict for {name info} $all_cells {
        dict with info {}
        if $script { lappend found $name }
    }
    return $found
}

proc drive {name} {
    if {[regexp {x(\d+)(p\d+)?[a-zA-Z]*_ASAP7} $name -> whole fraction]} {
        return [expr {$whole + ($fraction eq "" ? 0 : 0.5)}]
    }
    return 0
}

# Don't-use list, for every step
# The platform also bars SDF* and ICG*. Scan flops are barred for synthesis alone (below), and clock
# gates stay free because the design gates its clocks.
set barred_by_platform [lsearch -all -inline -not -regexp [dict get $config DONT_USE_CELLS] {^(SDF|ICG)\*$}]
set scan_outputs [lsort -unique [lmap name [cells_where {$flop && "SE" in $inputs}] { dict get $all_cells $name outputs }]]
set dont_use {}

# Weak sizes (x1p*, xp*): the platform bars them to ease congestion, and we keep that bar.
# The RVT delay cells (HB) share the xp name but are left free, because the hold list needs them.
foreach name [dict keys $all_cells] {
    foreach pattern $barred_by_platform {
        if {[string match $pattern $name] && ![string match HB*_ASAP7_75t_R $name]} { lappend dont_use $name }
    }
}

# Flip-flops whose outputs no scan flop has (DFFHQx4, DFFLQx4): the scan swap has no twin for them.
lappend dont_use {*}[cells_where {$flop && !$async && "SE" ni $inputs && $outputs ni $::scan_outputs}]

# Flip-flops with an asynchronous set or clear: no scan flop has one, and every register resets synchronously.
lappend dont_use {*}[cells_where {$flop && $async}]

set kit(dont_use) [lsort -unique $dont_use]

# Don't-use list, for synthesis only
# Scan flops: the scan step swaps them in after the floorplan. Delay cells: only hold repair places them.
set kit(dont_use_synthesis) [lsort -unique [concat $kit(dont_use) \
    [cells_where {$flop && "SE" in $inputs}] \
    [cells_where {[string match HB* $name]}]]]

# Clock cells
# Buffers and inverters of the tree are LVT, which keeps the insertion delay in budget at SS
# and leaves the SLVT share to the data paths. Clock gates come in RVT (as synthesis maps them) and LVT.
set kit(clock_flavour) LVT
set kit(clock_buffers) [cells_where {$flavour eq "LVT" && [string match BUFx* $name] && [drive $name] >= 4}]
set kit(clock_inverters) [cells_where {$flavour eq "LVT" && [string match CKINV* $name]}]
set kit(clock_gates) [cells_where {$gate && $flavour in {RVT LVT}}]
set kit(clock_gate_synthesis) ICGx1_ASAP7_75t_R

# Hold buffers
# RVT is the slowest flavour, so each hold fix costs the fewest cells. The HB cells are delay cells.
set kit(hold_buffers) [cells_where {$flavour eq "RVT" && ([string match HB* $name] || $name eq "BUFx2_ASAP7_75t_R")}]

# Ties, port buffer, fill and taps
set kit(tie_high) {TIEHIx1_ASAP7_75t_R H}
set kit(tie_low) {TIELOx1_ASAP7_75t_R L}
set kit(port_buffer) BUFx2_ASAP7_75t_R
set kit(fill_cells) {}
foreach {flavour tag} $flavours {
    foreach stem [dict get $config FILL_CELLS_T] { lappend kit(fill_cells) $stem$tag }
}
set kit(tap_cell) TAPCELL_ASAP7_75t_R

foreach name [concat $kit(clock_buffers) $kit(clock_inverters) $kit(clock_gates) $kit(hold_buffers) \
        [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0] $kit(port_buffer) $kit(clock_gate_synthesis)] {
    if {![dict exists $all_cells $name]} { fail "cell $name is not in the kit" }
    if {$name in $kit(dont_use) && $name ni $kit(hold_buffers)} { fail "cell $name is both needed and barred" }
}

# Vt mix
set kit(slvt_max_pct) 35

# Routing layers
# Partitions route signals up to M5 and put their supply pins on M7. The top routes signals up to M7
# and keeps M8 and M9 for power. M1 holds the cell pins, so routing starts on M2 as the platform does.
set routing {}
set layer ""
foreach line [split [read_text $kit(tech_lef)] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING} $line]} { lappend routing $layer }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
set levels {
    iqc_branch {signal_min M2 signal_max M5 clock_min M4 supply_pin M7 grid {M1 M2 M5 M6 M7}}
    iqc_top    {signal_min M2 signal_max M7 clock_min M4 supply_pin M9 grid {M1 M2 M5 M6 M7 M8 M9}}
}
dict for {level layers} $levels {
    dict for {key value} $layers {
        foreach layer $value {
            if {$layer ni $routing} { fail "layer $layer of $level is not a routing layer of the kit" }
        }
        set kit(${level}_$key) $value
    }
}

# Outputs
set names [lsort [array names kit]]
set mk [open [file join $out_dir kit.mk] w]
set tcl [open [file join $out_dir kit.tcl] w]
puts $mk "# Made by flow/kit/make_kit.tcl from $platform"
puts $tcl "# Made by flow/kit/make_kit.tcl from $platform"
foreach name $names {
    puts $mk "KIT_[string toupper $name] := $kit($name)"
    puts $tcl [list set kit($name) $kit($name)]
}
close $mk
close $tcl

puts "make_kit: [llength $kit(dont_use)] cells barred, [llength $kit(dont_use_synthesis)] in synthesis, written to $out_dir"
