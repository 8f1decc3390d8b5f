# Floorplan stage: outline, rows, tracks, macros, pins, taps and the scan swap

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $::env(KIT_TCL)
source [file join $flow_dir $level.tcl]
set_thread_count $::env(THREADS)

# Views
# A level that asks for it routes under the stricter line-end rules of the kit folder's copy of the
# technology LEF (flow/kit/make_kit.tcl).
if {[info exists layout(strict_line_ends)]} {
    read_lef $kit(tech_lef_strict)
} else {
    read_lef $kit(tech_lef)
}
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {$layout(kind) eq "top"} {
    read_lef $::env(PARTITION_LEF)
}
foreach flavour {RVT LVT SLVT} {
    foreach lib $kit(libs_SS_$flavour) {
        read_liberty $lib
    }
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
if {$layout(kind) eq "top"} {
    read_liberty $::env(PARTITION_LIB)
}

# A speed grade keeps the module's name under a level name of its own.
read_verilog $::env(NETLIST)
link_design [expr {[info exists layout(module)] ? $layout(module) : $level}]
read_sdc $::env(SDC)
set_dont_use $kit(dont_use)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc microns {value} {
    return [format %.3f $value]
}

# Cell area
set site [[$db findMaster $kit(tap_cell)] getSite]
set site_name [$site getName]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cell area [microns $cell_area] um2, macro area [microns $macro_area] um2"

set margin $layout(core_margin)

# Partition outline
# Core area = (cells x (1 + growth) + macros) / utilization, with the die's height over its width
# held at the aspect ratio. The width comes from that quadratic, then both sides snap up to
# whole sites and rows. A level that names its core size keeps that outline instead.
if {$layout(kind) eq "partition" && [info exists layout(core_size)]} {
    lassign $layout(core_size) core_width core_height
    set die_width [expr {$core_width + 2.0 * $margin}]
    set die_height [expr {$core_height + 2.0 * $margin}]
} elseif {$layout(kind) eq "partition"} {
    set core_target [expr {($cell_area * (1.0 + $layout(growth)) + $macro_area) / $layout(utilization)}]
    set aspect $layout(aspect)
    set b [expr {2.0 * $margin * ($aspect - 1.0)}]
    set width [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
    set core_width [snap_up $width $site_width]
    set die_width [expr {$core_width + 2.0 * $margin}]
    set core_height [snap_up [expr {$aspect * $die_width - 2.0 * $margin}] $row_height]
    set die_height [expr {$core_height + 2.0 * $margin}]
}

# Top outline
# Partitions step by a multiple of the M5 pitch and the site, so the channel comes out a little
# over its nominal width. The strips snap up to whole rows.
if {$layout(kind) eq "top"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $layout(partition)} {
            regexp {(\d+)$} [$inst getName] -> index
            lappend partitions [list $index $inst]
        }
    }
    set partitions [lmap pair [lsort -integer -index 0 $partitions] { lindex $pair 1 }]
    if {[llength $partitions] != $layout(partition_count)} {
        error "floorplan: found [llength $partitions] partitions, expected $layout(partition_count)"
    }
    set master [[lindex $partitions 0] getMaster]
    set partition_width [expr {[$master getWidth] / double($dbu)}]
    set partition_height [expr {[$master getHeight] / double($dbu)}]
    set step $layout(partition_step)
    set pitch [snap_up [expr {$partition_width + $layout(channel)}] $step]
    set channel [expr {$pitch - $partition_width}]
    set first_x [snap_up [expr {$margin + $layout(side_strip)}] $step]
    set south [snap_up $layout(south_strip) $row_height]
    set north [snap_up $layout(north_strip) $row_height]
    set count $layout(partition_count)
    set row_end [expr {$first_x + $count * $partition_width + ($count - 1) * $channel}]
    set core_width [snap_up [expr {$row_end + $layout(side_strip) - $margin}] $site_width]
    set core_height [snap_up [expr {$south + $partition_height + $north}] $row_height]
    set die_width [expr {$core_width + 2.0 * $margin}]
    set die_height [expr {$core_height + 2.0 * $margin}]
    puts "floorplan: partition [microns $partition_width] x [microns $partition_height] um, channel [microns $channel] um"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts "floorplan: die [microns $die_width] x [microns $die_height] um, core [microns $core_width] x [microns $core_height] um"

initialize_floorplan \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]] \
    -site $site_name

# Tracks
# M2 carries seven tracks in each row, at the offsets where the cells' pins lie.
foreach {layer pitch_x offset_x pitch_y offset_y} {
    M1 0.036 0.009 0.036 0.009
    M3 0.036 0.009 0.036 0.009
    M4 0.036 0.009 0.048 0.012
    M5 0.048 0.012 0.048 0.012
    M6 0.048 0.012 0.064 0.016
    M7 0.064 0.016 0.064 0.016
    M8 0.080 0.116 0.080 0.116
    M9 0.080 0.116 0.080 0.116
} {
    make_tracks $layer -x_pitch $pitch_x -x_offset $offset_x -y_pitch $pitch_y -y_offset $offset_y
}
foreach offset_y {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height -y_offset $offset_y
}

set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)

# Macros of the partition
# Each macro stands flush with the core edge, so that no short row beside it goes without taps.
# Its origin snaps to the M4 pitch in y, which puts its pins on the routing tracks.
if {$layout(kind) eq "partition"} {
    foreach {role master_name pattern edge share orientation} $layout(macros) {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: $role matches [llength $found] instances of $master_name by $pattern"
        }
        set inst [lindex $found 0]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$edge eq "east"} {
            set x [expr {floor(($core_x1 - $width - $core_x0) / $site_width) * $site_width + $core_x0}]
        } else {
            set x $core_x0
        }
        set y [expr {$core_y0 + $share * $core_height - $height / 2.0}]
        set y [expr {round($y / 0.048) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts "floorplan: $role [$inst getName] at [microns $x] [microns $y] $orientation"

        # No M5 over the pin edge. A via dropped there lands just inside the macro, and its M4
        # enclosure then reaches the supply rail that runs beside each pin, so pins are reached
        # on M4 from outside instead.
        if {[info exists layout(macro_pin_strip)]} {
            set strip $layout(macro_pin_strip)
            if {$edge eq "east"} {
                set strip_x0 $x
            } else {
                set strip_x0 [expr {$x + $width - $strip}]
            }
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
                [expr {round($strip_x0 * $dbu)}] [expr {round($y * $dbu)}] \
                [expr {round(($strip_x0 + $strip) * $dbu)}] [expr {round(($y + $height) * $dbu)}]
        }
    }
    set halo_x [lindex $layout(macro_halo) 0]
    set halo_y [lindex $layout(macro_halo) 1]
}

# Partitions of the top
# The channels and the side strips lose their rows to the halo, so no cell can stand there.
if {$layout(kind) eq "top"} {
    set index 0
    foreach inst $partitions {
        set x [expr {$first_x + $index * $pitch}]
        set y [expr {$core_y0 + $south}]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set partition_x($index) $x
        puts "floorplan: [$inst getName] at [microns $x] [microns $y]"
        incr index
    }
    set halo_x [expr {$channel / 2.0 + $site_width}]
    set halo_y $row_height
}

# Taps
tapcell \
    -distance $layout(tap_distance) \
    -tapcell_master $kit(tap_cell) \
    -endcap_master $kit(tap_cell) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# Pins
# A group's share of an edge runs west to east on the north and south edges, south to north on
# the others.
proc edge_span {edge first last} {
    global die_width die_height
    if {$edge in {top bottom}} {
        set length $die_width
    } else {
        set length $die_height
    }
    return "$edge:[microns [expr {$first * $length}]]-[microns [expr {$last * $length}]]"
}

foreach {edge first last patterns} $layout(pin_groups) {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports $pattern]
    }
    set_io_pin_constraint -pin_names $ports -region [edge_span $edge $first $last]
}
if {$layout(kind) eq "top"} {
    for {set index 0} {$index < $layout(partition_count)} {incr index} {
        set x0 [microns [expr {$partition_x($index) + 1.0}]]
        set x1 [microns [expr {$partition_x($index) + $partition_width - 1.0}]]
        set_io_pin_constraint -pin_names [get_ports bi${index}_*] -region bottom:$x0-$x1
    }
}
place_pins \
    -hor_layers $layout(pin_layers_horizontal) \
    -ver_layers $layout(pin_layers_vertical) \
    -corner_avoidance 1.0 \
    -min_distance 3 \
    -min_distance_in_tracks

# Scan flops
source [file join $flow_dir scan_insert.tcl]

report_design_area
write_db [file join $out_dir floorplan.odb]
write_def [file join $out_dir floorplan.def]
