# Standalone constraints of one level, mode and corner for the hand-off, resolved on the final layout

source $::env(KIT_TCL)
set level $::env(LEVEL)
set mode $::env(MODE)
set source_sdc $::env(SDC)
set output $::env(SDC_OUT)
set corner_name [string tolower $::env(CORNER)]
set work_dir [file dirname $output]
file mkdir $work_dir

proc fail {text} {
    puts "handoff_sdc: FAILED, $text"
    exit 1
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# Libraries and parasitics of the three corners
# Sign-off's extraction has one RC corner, so each corner reads the same file under its own name.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    foreach flavour {RVT LVT SLVT} {
        foreach lib $kit(libs_${upper}_$flavour) {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $kit(macro_libs) {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(PARTITION_LIB_$upper)]} {
        read_liberty -corner $corner $::env(PARTITION_LIB_$upper)
    }
}
read_db $::env(DB_IN)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Mean clock arrival, for the header
# The same registers and the same arrival as sign-off's sdc.tcl: every rising-edge register of
# the clock, macros and clock gates left out, each at the rise of its clock pin behind the tree.
proc clock_arrivals {clock_name} {
    set clock [lindex [get_clocks $clock_name] 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set head "($clock_name ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set times {}
        foreach corner $::corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                set times {}
                break
            }
            lappend times [expr {$early - $edge}] [expr {$late - $edge}]
        }
        if {[llength $times]} {
            dict set arrivals [get_full_name $pin] $times
        }
    }
    return $arrivals
}

set resolved {}

# Sign-off's registers
# Sign-off resolves the mean in a session of one corner and names the register that it took in
# its own record of the constraints. These numbers hold at that corner, and the register is the
# same, so a port's slack comes out as sign-off's.
set signoff_sdc $::env(SIGNOFF_SDC)
if {![file isfile $signoff_sdc]} {
    fail "no constraints of sign-off's session at $signoff_sdc"
}
set channel [open $signoff_sdc r]
set signoff_text [read $channel]
close $channel
set signoff_pins {}
foreach {all clock_name pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $signoff_text] {
    dict lappend signoff_pins $clock_name $pin
}

proc at_mean_arrival {clock_name} {
    global resolved signoff_pins corner_name corners
    if {[dict exists $resolved $clock_name]} {
        return [list -clock $clock_name -reference_pin [dict get $resolved $clock_name pin]]
    }
    set_propagated_clock [all_clocks]
    if {![dict exists $signoff_pins $clock_name]} {
        fail "sign-off's constraints name no reference register of $clock_name"
    }
    set pins [lsort -unique [dict get $signoff_pins $clock_name]]
    if {[llength $pins] != 1} {
        fail "sign-off's constraints name [llength $pins] reference registers of $clock_name: $pins"
    }
    set pin [lindex $pins 0]
    if {[get_pins -quiet $pin] eq ""} {
        fail "sign-off's reference register $pin is not in the netlist"
    }
    set arrivals [clock_arrivals $clock_name]
    set count [dict size $arrivals]
    if {$count == 0 || ![dict exists $arrivals $pin]} {
        fail "no arrival behind the tree at $pin or at any register of $clock_name"
    }

    # Means at each corner, early and late in turn
    set sums [lrepeat [expr {2 * [llength $corners]}] 0.0]
    dict for {name times} $arrivals {
        set sums [lmap sum $sums time $times { expr {$sum + $time} }]
    }
    set means [lmap sum $sums { expr {$sum / $count} }]
    set index [expr {2 * [lsearch $corners $corner_name]}]
    dict set resolved $clock_name [dict create pin $pin count $count \
        means [lrange $means $index $index+1] times [lrange [dict get $arrivals $pin] $index $index+1]]
    return [list -clock $clock_name -reference_pin $pin]
}

# Constraints
# The project's constraints are read as sign-off reads them, behind the tree, with the line that
# sources sign-off's sdc.tcl taken out, because at_mean_arrival above stands in for it.
set ::clock_tree_built 1
set channel [open $source_sdc r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*source\s+/} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 1} {
    fail "$source_sdc sources $dropped files by absolute path, where only sign-off's sdc.tcl is expected"
}
set input_sdc [file join $work_dir $level.$mode.input.sdc]
set channel [open $input_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $input_sdc
if {[dict size $resolved] == 0} {
    fail "$source_sdc sets no port budget against the mean clock arrival"
}

# Resolved constraints, as the timer holds them
set_cmd_units -time ps -capacitance fF
set written [file join $work_dir $level.$mode.written.sdc]
write_sdc -digits 6 $written
set channel [open $written r]
set body [split [read $channel] "\n"]
close $channel

# Clean-up of the written file
# The writer's own comment lines name the library files, and each driving cell names the slow
# library, which a session of another corner does not have. The memories' derates come once for
# each corner's copy of their library.
set lines {}
set seen {}
foreach line $body {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[regexp {^set_driving_cell } $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[regexp {^set_timing_derate } $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    if {[regexp {^\s*(source|include|read_\w+)\s} $line]} {
        fail "the written constraints load another file: $line"
    }
    lappend lines $line
}

# Port budgets against virtual clocks
# Timers take a -reference_pin differently. Sign-off counts a -max budget from the register's late
# arrival and a -min budget from its early arrival, at inputs and outputs alike, where the layout
# tool counts an output's budget from the early arrival with reconvergence credit. So each clock
# gets two virtual clocks whose source latency is that register's arrival at this corner, late for
# the -max budgets and early for the -min ones. Every timer takes a virtual clock's single latency
# alike, and the budgets keep their values. The latency is set as source latency, because a layout
# tool can drop a virtual clock's network latency once it has built a tree. Exceptions that name
# the clock name both of its virtual clocks too, as they covered the ports' paths before.
set virtual_clocks {}
dict for {clock_name data} $resolved {
    lassign [dict get $data times] early late
    dict set virtual_clocks $clock_name -max [list ${clock_name}_late $late]
    dict set virtual_clocks $clock_name -min [list ${clock_name}_early $early]
}
set clock_options {}
set uncertainties {}
set names_map {}
dict for {clock_name sides} $virtual_clocks {
    set names [list $clock_name [lindex [dict get $sides -max] 0] [lindex [dict get $sides -min] 0]]
    lappend names_map "\[get_clocks {$clock_name}\]" "\[get_clocks {$names}\]"
}

set timed_lines {}
set in_exception 0
set converted 0
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{[^\}]*\}\]$} $line -> clock_name options]} {
        dict set clock_options $clock_name $options
    }
    if {[regexp {^set_clock_uncertainty ((?:-setup |-hold )?\S+) (\S+)$} $line -> uncertainty clock_name]} {
        dict lappend uncertainties $clock_name $uncertainty
    }

    if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay|clock_groups|clock_uncertainty)\M} $line]} {
        set in_exception 1
    }
    if {$in_exception} {
        set line [string map $names_map $line]
        set in_exception [string match {*\\} $line]
    }

    if {![regexp {^(set_(?:input|output)_delay \S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> head clock_name options objects]} {
        lappend timed_lines $line
        continue
    }
    if {![dict exists $virtual_clocks $clock_name]} {
        fail "a port budget counts from a register of $clock_name, which was not resolved: $line"
    }

    # Virtual clocks, ahead of the first budget
    if {$converted == 0} {
        dict for {name sides} $virtual_clocks {
            if {![dict exists $clock_options $name]} {
                fail "the written constraints define no clock $name ahead of its port budgets"
            }
            foreach side {-max -min} {
                lassign [dict get $sides $side] virtual latency
                lappend timed_lines "create_clock -name $virtual [dict get $clock_options $name]"
                foreach uncertainty [expr {[dict exists $uncertainties $name] ? [dict get $uncertainties $name] : {}}] {
                    lappend timed_lines "set_clock_uncertainty $uncertainty $virtual"
                }
                lappend timed_lines [format "set_clock_latency -source %.4f \[get_clocks {%s}\]" $latency $virtual]
            }
        }
    }

    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    if {[llength $sides] == 0} {
        set sides {-max -min}
        set options [list {} {*}$options]
    }
    if {"-add_delay" ni $options} {
        lappend options -add_delay
    }
    foreach side $sides {
        set virtual [lindex [dict get $virtual_clocks $clock_name $side] 0]
        set side_options [lmap option $options { expr {$option eq "" ? $side : $option} }]
        lappend timed_lines "$head -clock \[get_clocks {$virtual}\] [join $side_options] $objects"
    }
    incr converted
}
if {$converted == 0} {
    fail "the written constraints hold no port budget with a reference register"
}
set lines $timed_lines

# Header
set mode_text [dict get {func "functional mode" shift "scan shift mode"} $mode]
set corner_text [string toupper $corner_name]
set header [list \
    "# $level, $mode_text at $corner_text: standalone constraints of the final layout (times in ps, capacitances in fF)" \
    "#" \
    "# These are the project's $mode constraints of $level, resolved on its final layout with sign-off's" \
    "# extraction. The port budgets hold at $corner_text, and every other number at SS, TT and FF alike. They" \
    "# come from:" \
    "#   final layout database, SHA-256 [sha256 $::env(DB_IN)]" \
    "#   sign-off extraction (one RC corner, the same file at SS, TT and FF), SHA-256 [sha256 $::env(SPEF_SS)]" \
    "# The netlist and SPEF of this hand-off are written from the same layout and extraction. The clock" \
    "# tree is built, so the clocks are propagated." \
    "#" \
    "# Port budgets count from the mean clock arrival at the level's own registers (macros and clock" \
    "# gates left out). Sign-off resolves that mean at each corner as the register whose clock arrival" \
    "# lies nearest it, and counts a -max budget from that register's late arrival and a -min budget" \
    "# from its early arrival. Here every budget is set against a virtual clock whose source latency is" \
    "# that arrival at $corner_text, CLOCK_late for the -max budgets and CLOCK_early for the -min ones." \
    "# Arrivals at $corner_text are in ps from the clock port:" \
    "#"]
set columns "#   %-9s %9s %11s %10s %13s %12s  %s"
lappend header [format $columns clock registers "mean early" "mean late" "early offset" "late offset" reference]
dict for {clock_name data} $resolved {
    lassign [dict get $data times] early late
    lassign [dict get $data means] mean_early mean_late
    lappend header [format $columns $clock_name [dict get $data count] [format %.2f $mean_early] \
        [format %.2f $mean_late] [format %+.2f [expr {$early - $mean_early}]] [format %+.2f [expr {$late - $mean_late}]] \
        [dict get $data pin]]
}
lappend header "#"
set columns "#   %-15s %14s  %s"
lappend header [format $columns "virtual clock" "source latency" budgets]
dict for {clock_name sides} $virtual_clocks {
    foreach side {-max -min} {
        lassign [dict get $sides $side] virtual latency
        lappend header [format $columns $virtual [format %.4f $latency] $side]
    }
}
lappend header "#"
dict for {clock_name data} $resolved {
    lappend header "#   $clock_name reference: [dict get $data pin]"
}
lappend header "" "set_units -time ps -capacitance fF"

set channel [open $output w]
puts $channel [join [concat $header $lines] "\n"]
close $channel
dict for {clock_name data} $resolved {
    lassign [dict get $data times] early late
    puts [format "handoff_sdc: %s %s %s, %s budgets against %s over %d registers, late %.4f ps and early %.4f ps" \
        $level $mode $corner_text $clock_name [dict get $data pin] [dict get $data count] $late $early]
}
puts "handoff_sdc: wrote $output"
