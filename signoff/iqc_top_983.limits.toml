# Kushiro-IQC top, speed grade 983 (983.04 MHz core clock, constrained at 1.016 ns)
kind = "block"
kit = "asap7"
cells = 28000          # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5      # the top's share of 2.5% per rail at this grade; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.016   # crossings and asynchronous inputs, one core cycle

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.016
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Branch inputs: the front end abuts the block
[[timing.port]]
name = "bi*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Stream to the transport block, across the die; its wire does not shrink with the period
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# 59.2 Gb/s of release 1.3, scaled by 983.04/800
[[goal]]
figure = "bench_stream_gbps"
min = 72.7

# Release 1.3's 158.42 mW, scaled by 983.04/800, plus 10%
[[goal]]
figure = "power_mw"
max = 214

# Outline at the grade's RTL freeze: one row of eight partitions at the grade's 53% outline, with
# release 1.3's 8.4 um channels and its strips, a die of 660.366 x 182.520 um, 120,530 um2; the
# bound leaves the same room for rounding as release 1.3's.
[[goal]]
figure = "die_area_um2"
max = 121110
