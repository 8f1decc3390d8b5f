# Top at speed grade 983: eight branch partitions, staging, arbiter, eCPRI framer and the register ring
include = "signoff/iqc_top_983.limits.toml"
design = "designs/iqc_top_983.json"
patience = 4

# The layout stage to judge: final by default, "place" for an early look at the placed database
[vars]
stage = "final"

[files]
synth = "build/iqc_top_983/synth/synth.v"
def = "build/iqc_top_983/$stage/$stage.def"
gds = "build/iqc_top_983/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_top_983.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_983.shift.sdc"]

# The partition, as placed and routed at its own level
[[macro]]
name = "iqc_branch"
lef = "build/iqc_branch_983/final/views/iqc_branch.lef"
gds = "build/iqc_branch_983/final/final.gds"
lib = { slow = "build/iqc_branch_983/final/views/iqc_branch_ss.lib", typical = "build/iqc_branch_983/final/views/iqc_branch_tt.lib", fast = "build/iqc_branch_983/final/views/iqc_branch_ff.lib" }

# Static drop from the bump array
# Each rail's bumps stand 50 um apart in rows 50 um apart, and each bump feeds the M9 strap of its
# rail below it. VDD and VSS alternate along a row, and every second row is shifted by half the
# pitch, so both rails reach the ends of the die alike.
[power]
sources.VDD = [
    ["M9", 30.54, 16.26], ["M9", 80.54, 16.26], ["M9", 130.54, 16.26], ["M9", 180.54, 16.26], ["M9", 230.54, 16.26], ["M9", 280.54, 16.26], ["M9", 330.54, 16.26], ["M9", 380.54, 16.26], ["M9", 430.54, 16.26], ["M9", 480.54, 16.26], ["M9", 530.54, 16.26], ["M9", 580.54, 16.26], ["M9", 630.54, 16.26],
    ["M9", 55.54, 66.26], ["M9", 105.54, 66.26], ["M9", 155.54, 66.26], ["M9", 205.54, 66.26], ["M9", 255.54, 66.26], ["M9", 305.54, 66.26], ["M9", 355.54, 66.26], ["M9", 405.54, 66.26], ["M9", 455.54, 66.26], ["M9", 505.54, 66.26], ["M9", 555.54, 66.26], ["M9", 605.54, 66.26],
    ["M9", 30.54, 116.26], ["M9", 80.54, 116.26], ["M9", 130.54, 116.26], ["M9", 180.54, 116.26], ["M9", 230.54, 116.26], ["M9", 280.54, 116.26], ["M9", 330.54, 116.26], ["M9", 380.54, 116.26], ["M9", 430.54, 116.26], ["M9", 480.54, 116.26], ["M9", 530.54, 116.26], ["M9", 580.54, 116.26], ["M9", 630.54, 116.26],
    ["M9", 55.54, 166.26], ["M9", 105.54, 166.26], ["M9", 155.54, 166.26], ["M9", 205.54, 166.26], ["M9", 255.54, 166.26], ["M9", 305.54, 166.26], ["M9", 355.54, 166.26], ["M9", 405.54, 166.26], ["M9", 455.54, 166.26], ["M9", 505.54, 166.26], ["M9", 555.54, 166.26], ["M9", 605.54, 166.26],
]
sources.VSS = [
    ["M9", 52.54, 16.26], ["M9", 102.54, 16.26], ["M9", 152.54, 16.26], ["M9", 202.54, 16.26], ["M9", 252.54, 16.26], ["M9", 302.54, 16.26], ["M9", 352.54, 16.26], ["M9", 402.54, 16.26], ["M9", 452.54, 16.26], ["M9", 502.54, 16.26], ["M9", 552.54, 16.26], ["M9", 602.54, 16.26],
    ["M9", 27.54, 66.26], ["M9", 77.54, 66.26], ["M9", 127.54, 66.26], ["M9", 177.54, 66.26], ["M9", 227.54, 66.26], ["M9", 277.54, 66.26], ["M9", 327.54, 66.26], ["M9", 377.54, 66.26], ["M9", 427.54, 66.26], ["M9", 477.54, 66.26], ["M9", 527.54, 66.26], ["M9", 577.54, 66.26], ["M9", 627.54, 66.26],
    ["M9", 52.54, 116.26], ["M9", 102.54, 116.26], ["M9", 152.54, 116.26], ["M9", 202.54, 116.26], ["M9", 252.54, 116.26], ["M9", 302.54, 116.26], ["M9", 352.54, 116.26], ["M9", 402.54, 116.26], ["M9", 452.54, 116.26], ["M9", 502.54, 116.26], ["M9", 552.54, 116.26], ["M9", 602.54, 116.26],
    ["M9", 27.54, 166.26], ["M9", 77.54, 166.26], ["M9", 127.54, 166.26], ["M9", 177.54, 166.26], ["M9", 227.54, 166.26], ["M9", 277.54, 166.26], ["M9", 327.54, 166.26], ["M9", 377.54, 166.26], ["M9", 427.54, 166.26], ["M9", 477.54, 166.26], ["M9", 527.54, 166.26], ["M9", 577.54, 166.26], ["M9", 627.54, 166.26],
]

# Memories inside the partition, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after its first global placement"

# Scan ports in functional mode keep the shift budget, so that their hold is still checked
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets in functional mode: drivers and loads only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock-domain crossings of the top's own logic
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_branch*.core_rst_n", "u_branch*.ring_rst_n"]
modes = ["func"]
reason = "each partition synchronizes its reset pins itself, which its own sign-off judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin goes into the top's own two-stage synchronizer of its domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_branch0.scan_in"]
modes = ["func"]
reason = "scan data, read by the partition's chains only while scan_en is high; scan_en is held low in functional mode"

[[crossing]]
scheme = "static"
from = ["u_ring_node.ru_id"]
to = ["u_framer.unit_id"]
modes = ["func"]
reason = "RU_ID is written only while core_rst_n is low, and the framer's copy loads only while the synchronized core reset is asserted, so the ring register is static whenever the copy samples it (interface document, RU_ID)"
