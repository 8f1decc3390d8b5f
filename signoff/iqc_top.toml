# Top: eight branch partitions, staging, arbiter, eCPRI framer and the register ring
include = "signoff/iqc_top.limits.toml"
design = "designs/iqc_top.json"
patience = 4

# The layout stage to judge: final by default, "place" for an early look at the placed database
[vars]
stage = "final"

[files]
synth = "build/iqc_top/synth/synth.v"
def = "build/iqc_top/$stage/$stage.def"
gds = "build/iqc_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top.shift.sdc"]

# The partition, as placed and routed at its own level
[[macro]]
name = "iqc_branch"
lef = "build/iqc_branch/views/iqc_branch.lef"
gds = "build/iqc_branch/final/final.gds"
lib = { slow = "build/iqc_branch/views/iqc_branch_ss.lib", typical = "build/iqc_branch/views/iqc_branch_tt.lib", fast = "build/iqc_branch/views/iqc_branch_ff.lib" }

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

# Clocks, resets and scan ports in functional mode: drivers and loads only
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
