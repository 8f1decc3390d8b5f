# Kushiro-IQC branch partition, single-port memory derivative SP (fakeram7 macros, 800 MHz)
kind = "block"
kit = "asap7"
cells = 52000          # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0      # the partition's share of 2.5% per rail in SP; the top has 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.25    # crossings and asynchronous inputs, one core cycle

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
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

# Each SRAM is taken as 2 mW, an estimate; the half-width macros are counted whole
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[[goal]]
figure = "bench_branch_msps"
min = 400.0

[[goal]]
figure = "bench_block_latency_cycles"
max = 40

# Release 1.3's 19.128 mW with two more SRAMs at 2 mW, plus 10%
[[goal]]
figure = "power_mw"
max = 25.4
