# iqc_top after the RU_ID change, func mode: the top's constraints and the one new crossing

source [file join [file dirname [file normalize [info script]]] .. .. constraints iqc_top.func.sdc]

# RU_ID to the framer's copy
# The copy loads only while the core reset is asserted, and software writes RU_ID only before it
# releases that reset, so the ring register is static whenever the copy samples it. One core
# cycle bounds the skew between the five bits.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
