# Layout settings of the branch partition

# Floorplan
# The core is sized from the synthesized cell area. Growth covers the scan swap, repair, taps and
# the clock tree that come after it, so that the final layout lands at the target utilization.
# The frozen RTL's final layout grew from 3,261 um2 of synthesized cells to 3,956 um2 of cells
# and taps, 21.3%. Rounded up to whole sites and rows, the core puts that growth at 52.91%. Four
# final layouts on this outline spread over 0.33 points, so the final layout must land within
# 0.33 points of 52.91% (floorplan document, partition outline).
set layout(kind) partition
set layout(utilization) 0.53
set layout(growth) 0.2135
set layout(utilization_band) {0.5258 0.5324}
set layout(aspect) 2.0
set layout(core_margin) 0.540
set layout(macro_halo) {2.0 1.08}

# Width of the strip along each macro's pin edge that carries no M5
set layout(macro_pin_strip) 0.3
set layout(tap_distance) 25

# Macros, found by master and instance name
# role, master, name pattern, edge, centre height as a share of the core, orientation.
# Every macro's pins lie on its west side (M4), so those on the east edge stay R0 and the one
# on the west edge is mirrored (MY) to face the logic.
set layout(macros) {
    delay_line   fakeram_256x64     *delay_line*  east 0.25 R0
    block_buffer fakeram_256x64     *buffer*      west 0.50 MY
    output_queue fakeregfile_128x64 *queue*       east 0.86 R0
}

# Pins
# edge, first and last share of the edge (west to east), ports.
# The ring and the scan chains run from branch 0 at the west to branch 7 at the east, so their
# inputs sit at the west end of the north edge and their outputs at the east end.
set layout(pin_groups) {
    bottom 0.10 0.90 {bi_valid bi_first bi_carrier* bi_data*}
    top    0.02 0.22 {ring_in_valid ring_in_data*}
    top    0.24 0.44 {scan_en scan_in* ring_clk ring_rst_n core_rst_n}
    top    0.49 0.51 {core_clk}
    top    0.53 0.86 {bo_valid bo_ready bo_last bo_carrier* bo_data*}
    top    0.87 0.98 {scan_out* ring_out_valid ring_out_data*}
}
set layout(pin_layers_horizontal) {M4}
set layout(pin_layers_vertical) {M5}

# Routing
set layout(signal_layers) M2-M5
set layout(clock_layers) M4-M5

# Power grid
# layer, width, spacing, pitch, offset. M7 carries the supply pins that the top joins from M8.
set layout(grid_rails) {M1 M2}
set layout(grid_straps) {
    M5 0.120 0.072  5.40 0.300
    M6 0.288 0.096  5.40 0.513
    M7 0.544 0.256 10.80 1.000
}
set layout(grid_pins) M7
set layout(grid_macro_layers) {M4 M5}
set layout(grid_macro_halo) 0.0

# Extra M5 straps over each SRAM. Its supply pins run across it on M4, and the core's M5 pitch
# of 5.4 um crossed the 8.4 um output queue only once or twice, which put the worst drop there.
# They stay 1 um inside the macro, clear of its signal pins, so the router can still reach them.
set layout(grid_macro_straps) {M5 0.120 0.072 0.54 1.000}
set layout(grid_macro_up) {M5 M6}

# Scan
# Port bits of each domain's chains. core_clk and its gated branch are one domain.
set layout(scan_chains) {
    core_clk {0 1 2 3 4 5 6 7}
    ring_clk {8}
}
# The chains are stitched again along the clock tree once it stands. By location alone, 752 of the
# 6,574 links joined flops of two leaf buffers, and 412 of those took hold cells at FF.
set layout(scan_order_tree) 1

# Placement
# Placement times ideal clocks over estimated wires, so repair keeps 30 ps in hand, half the
# skew that the tree may add inside a partition. Times are in ps, as in the kit's Liberty.
set layout(place_density) 0.60
set layout(place_setup_margin) 30
set layout(max_fanout) 24

# Output buffers: port patterns and the cell that drives them, sized in the floorplan document for
# the wire over the north strip to the top's staging FIFO. Repair keeps them as placed.
set layout(output_buffers) {
    *    BUFx6f_ASAP7_75t_L
}

# Clock tree
# The limit on clock-pin slew is 60 ps at the typical corner, and the tree is built to 50 ps at
# the slow corner. Each SRAM gets a leaf buffer of its own (flow/cts.tcl), because the output
# queue's two clock pins on a leaf of 37 flops took its slew to 76 ps at typical.
set layout(clock_max_skew) 40
set layout(clock_max_slew) 50

# Stage margins, setup and hold at SS and FF (ps)
# Placement repairs to 30 ps of setup. The clock tree then cost the worst path 50 ps (+94 to
# +44 ps), so an endpoint that just met at placement can end 20 ps short, inside the 30 ps
# that a stage may lose.
# The tree stage repairs to 20 ps, which covers what the global routes moved (up to 12 ps either
# way). Routing repairs to 10 ps ahead of detailed routing and extraction, which moved the worst
# path by less than that. The ECO round works on the extracted final routes, so its setup margin is
# 0 ps.
# Hold keeps 10 ps through the tree and routing and 5 ps in the ECO round, since sign-off's own
# extraction read hold within 1 ps of the flow's.
set layout(cts_setup_margin) 20
set layout(cts_hold_margin) 10
set layout(route_setup_margin) 10
set layout(route_hold_margin) 10
set layout(eco_setup_margin) 0
set layout(eco_hold_margin) 5
