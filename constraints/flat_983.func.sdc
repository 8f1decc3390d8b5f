# Flat hierarchy at speed grade 983, func mode: the top's constraints, and the crossings inside the partitions

source constraints/iqc_top_983.func.sdc

# Crossings between core_clk and ring_clk
# The top's own constraints bound only its RU_ID crossing, from ring_clk to core_clk. Inside each
# partition the configuration and status shadows cross under a synchronized handshake, and the
# partition's own constraints bound them by one core cycle with no hold check. The flat analysis
# takes the same bounds in both directions.
set_max_delay 1016 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1016 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
