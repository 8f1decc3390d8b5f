# Kushiro-IQC branch partition, speed grade 983 (983.04 MHz core clock, constrained at 1.016 ns)
kind = "block"
kit = "asap7"
cells = 52000          # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0      # the partition's share of 2.5% per rail at this grade; the top has 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M7"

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

# Each SRAM is taken as 2.5 mW, the 800 MHz estimate of 2 mW scaled by the clock
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# Four 100 MHz NR carriers: 4 x 122.88 Msps after decimation
[[goal]]
figure = "bench_branch_msps"
min = 491.5

# Cycle-exact with release 1.3
[[goal]]
figure = "bench_block_latency_cycles"
max = 32

# Release 1.3's 19.128 mW, scaled by 983.04/800, plus 10%
[[goal]]
figure = "power_mw"
max = 25.8

# Outline at the grade's RTL freeze: the partition's core derived again at 53% from the grade's own
# synthesized cells (4,024 um2 of cells, 48 um2 of taps and 1,685 um2 of macros on the final
# layout), a core of 73.494 x 148.230 um and a die of 74.574 x 149.310 um, 11,135 um2; the bound
# leaves the same room for row and site rounding as release 1.3's.
[[goal]]
figure = "die_area_um2"
max = 11185
