# Top: eight branch partitions, staging, arbiter, eCPRI framer and the register ring
include = "signoff/iqc_top.limits.toml"
design = "designs/iqc_top.json"
patience = 4

[files]
synth = "build/iqc_top/synth/synth.v"
def = "build/iqc_top/final/final.def"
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
lib = { slow = "build/iqc_branch/views/iqc_branch_slow.lib", typical = "build/iqc_branch/views/iqc_branch_typical.lib", fast = "build/iqc_branch/views/iqc_branch_fast.lib" }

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
