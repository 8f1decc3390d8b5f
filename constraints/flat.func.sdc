# Flat hierarchy, func mode: the top's constraints, and the crossings inside the partitions

source constraints/iqc_top.func.sdc

# Crossings between core_clk and ring_clk
# The top's own logic has none, so its constraints leave the two clocks related. Inside each
# partition the configuration and status shadows cross under a synchronized handshake, and the
# partition's own constraints bound them by one core cycle with no hold check. The flat analysis
# takes the same bounds.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
