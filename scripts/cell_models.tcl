# Simulation models of the kit's cells in all three threshold flavours

# The platform ships behavioural models of the RVT cells only. The LVT and SLVT cells have the
# same function, so each RVT module is written out again under the _L and _SL names.

lassign $argv model_dir output_file

set text ""
foreach file [lsort [glob -nocomplain -directory $model_dir asap7sc7p5t_*_RVT_*.v empty.v]] {
    set channel [open $file r]
    append text [read $channel] "\n"
    close $channel
}
if {$text eq ""} {
    puts stderr "cell_models: no RVT models in $model_dir"
    exit 1
}

set copies ""
foreach module [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\S+)_ASAP7_75t_R\M} $module header name]} {
        continue
    }
    set body [string range $module [string first $header $module] end]
    foreach flavour {L SL} {
        set copy [string map [list $header "module ${name}_ASAP7_75t_$flavour"] $body]
        append copies "`celldefine\n" $copy "endmodule\n`endcelldefine\n\n"
    }
}

set channel [open $output_file w]
puts $channel "`timescale 1ns/10ps"
puts $channel $text
puts $channel $copies
close $channel
puts "cell_models: [regexp -all {module\s+\S+_ASAP7_75t_R\M} $text] cells in three flavours"
