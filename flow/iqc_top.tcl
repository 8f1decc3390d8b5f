# Layout settings of the top

# Floorplan
# One row of the eight partitions, branch 0 at the west. Strips hold the top's own cells: the
# input buffers in the south, the staging FIFOs, arbiter, framer and ring in the north.
# The north strip is 28 um high. At 20 um the staging buses that run along it to the framer
# overflowed global routing on M2 and M4, up to 146% of the tracks in the middle.
set layout(kind) top
set layout(partition) iqc_branch
set layout(partition_count) 8
set layout(channel) 8.0
set layout(south_strip) 4.0
set layout(north_strip) 28.0
set layout(side_strip) 2.0
set layout(core_margin) 0.540
set layout(tap_distance) 25

# The partitions' M5 pins must land on the top's tracks, so each partition starts on a
# multiple of the M5 pitch and the site width.
set layout(partition_step) 0.432

# Pins
# edge, first and last share of the edge (west to east, or south to north), ports.
# bi<b>_* are placed under partition b (see floorplan.tcl), so only the other groups stand here.
set layout(pin_groups) {
    top    0.35 0.65 {st_tvalid st_tready st_tlast st_tkeep* st_tdata*}
    top    0.495 0.505 {core_clk}
    top    0.30 0.34 {core_rst_n}
    left   0.40 0.90 {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
    left   0.92 0.98 {ring_clk ring_rst_n}
    right  0.40 0.98 {scan_en scan_in* scan_out*}
}
# Pins stay below the grid. On M6 and M7 they met the straps that run out to the die's edge.
set layout(pin_layers_horizontal) {M4}
set layout(pin_layers_vertical) {M5}

# Routing
# The top's wires follow the deck's line-end rules on M4 and M5, which the kit's technology LEF
# states too loosely for the router (run record "Release 1.2", DRC classes). The partition keeps
# the kit's rules of its released layout.
set layout(strict_line_ends) 1
set layout(signal_layers) M2-M7
set layout(clock_layers) M4-M7

# Power grid
# M8 and M9 cover the whole die and join the partitions' M7 pins. The first M8 pair sits in the
# south strip, which is too low for any other strap to reach its rails. Both layers use the
# widest strap that the kit allows (2 um), because the eight partitions' current dropped 3.1% on
# 1.6 um straps fed from bumps 50 um apart. M8 runs at 6 um, half the pitch of M9: at 12 um the
# drop on VSS was 2.01%, where the M8 straps met each partition's M7 supply pins too seldom.
set layout(grid_rails) {M1 M2}
set layout(grid_straps) {
    M5 0.120 0.072  5.40 0.300
    M6 0.288 0.096  4.32 1.500
    M7 0.544 0.256 10.80 1.000
    M8 2.000 1.000  6.00 0.200
    M9 2.000 1.000 12.50 2.000
}
set layout(grid_pins) M9
set layout(grid_macro_layers) {M7 M8}
set layout(grid_macro_halo) 0.27

# Scan
# The RTL joins the partitions' chains 0 to 8. The top's own registers get chains 9 to 13.
set layout(scan_chains) {
    core_clk {9 10 11 12}
    ring_clk {13}
}
# The flops of one clock net follow each other in a chain. Chains by location alone took about
# 4,000 hold cells at their links while the staging FIFOs' gated trees interleaved along the strip.
set layout(scan_order) clock_net

# Placement
# Placement times ideal clocks over estimated wires, so repair keeps 30 ps in hand, half the
# skew that the tree may add inside a partition. Times are in ps, as in the kit's Liberty.
# The density is kept low so that the framer's logic spreads along the strip under its buses.
set layout(place_density) 0.45
set layout(place_setup_margin) 30
set layout(max_fanout) 24

# Each staging FIFO is fenced over its partition's bo_* pins for global placement. A FIFO and its
# own logic take about 450 um2, 41% of a fence 40 um wide and 45% of the last one, which the core
# edge cuts to 37.5 um.
set layout(stage_fence_width) 40.0

# Output drive
# Every output port has a buffer at its pin, sized for the load that the constraints put on it
# (floorplan document, top output drive). Repair keeps the buffers as placed. The ring's return
# from u_branch7 to the west edge gets repeaters every 90 um or less along the strip, the longest
# span for 100 ps of slew at SS on the placement estimate with BUFx6f.
set layout(output_buffers) {
    {st_tvalid st_tdata* st_tkeep* st_tlast ring_out_valid ring_out_data* scan_out*} BUFx2_ASAP7_75t_R
}
set layout(output_buffers_at_pins) 1
set layout(ring_return) {{ring_out_valid ring_out_data*} BUFx6f_ASAP7_75t_L 90.0}

# Spare cells
# Eight clusters over the north strip, each with eight flops and sixty gates, at x (um): one beside
# the top ring node, one in the framer's gap and one in each gap between two staging FIFO fences,
# where they push no FIFO register aside. Every register of the top's own logic lies within 80 um
# of a whole cluster (floorplan document, spare cells). Inputs are tied low, at most 16 to a tie
# cell.
set layout(spare_clusters) {
    ring     24
    b0b1    102
    b1b2    184
    b2b3    266
    framer  348
    b4b5    430
    b5b6    512
    b6b7    594
}
set layout(spare_mix) {
    flop   SDFHx2_ASAP7_75t_R   8
    inv    INVx2_ASAP7_75t_R    8
    buf    BUFx2_ASAP7_75t_R    6
    nand2  NAND2x2_ASAP7_75t_R  8
    nor2   NOR2x2_ASAP7_75t_R   8
    and2   AND2x2_ASAP7_75t_R   6
    or2    OR2x2_ASAP7_75t_R    6
    ao22   AO22x2_ASAP7_75t_R   4
    oa22   OA22x2_ASAP7_75t_R   4
    ao21   AO21x2_ASAP7_75t_R   2
    oa21   OA21x2_ASAP7_75t_R   2
    xor2   XOR2x2_ASAP7_75t_R   4
    xnor2  XNOR2x2_ASAP7_75t_R  2
}
set layout(spare_tie_fanout) 16
set layout(spare_distance) 80.0

# Clock tree
# The partitions' core clock pins hang on a trunk of their own, and the top's registers are
# delayed to the mean latency of the routed partition's registers behind its own clock pin, at SS.
# That latency is read from the partition's slow view of the same build.
set layout(trunk_clock) core_clk
set layout(trunk_buffers) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set layout(trunk_delay_cell) BUFx4_ASAP7_75t_L

# Output hold in the flow
# Flat timing counts the stream's output budgets from the mean arrival over every register of the
# hierarchy. The top's tree is aimed at that mean at SS, but at FF it still sits about 15 ps after
# the top's own registers, because the trunk's long wires speed up less than the top's tree. The
# stream slice's registers are among the top's earliest. In the top's own timing they also share
# the tree with the register that stands for the mean, which gives back 21 ps of reconvergence
# pessimism at FF that flat timing, whose mean is set by the partitions' registers, does not.
# With 35 ps of extra hold, st_tdata[45] missed flat hold at FF in shift by 7.4 ps, on a path
# that the flow saw 16 ps above its need. The flow therefore repairs hold at these outputs to
# 60 ps beyond their budget. Sign-off keeps the budget as specified. The scan outputs take the same
# margin, since scan_out[12] missed flat hold at FF by 0.2 ps in both modes once the top was laid
# out around the larger partition of release 1.5.
set layout(flow_output_hold) {60 {st_tvalid st_tdata* st_tkeep* st_tlast scan_out*}}

# Stage margins after placement, setup and hold at SS and FF (ps)
# The tree stage repairs to 20 ps of setup: the trunk and the delay chain cost the worst path 26 ps
# (+191 to +165 ps). Routing repairs to 10 ps ahead of detailed routing and extraction, which moved
# the worst path by 6 ps (+165 to +158 ps), and the ECO round works on the extracted final routes,
# so its setup margin is 0 ps. Hold keeps 10 ps through
# the tree and routing and 5 ps in the ECO round, as in the partition.
set layout(cts_setup_margin) 20
set layout(cts_hold_margin) 10
set layout(route_setup_margin) 10
set layout(route_hold_margin) 10
set layout(eco_setup_margin) 0
set layout(eco_hold_margin) 5
