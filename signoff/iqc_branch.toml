# Branch partition, hardened and placed eight times in the top
include = "signoff/iqc_branch.limits.toml"
design = "designs/iqc_branch.json"

[files]
synth = "build/iqc_branch/synth/synth.v"
def = "build/iqc_branch/final/final.def"
gds = "build/iqc_branch/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_branch.shift.sdc"]

# Our own models: the kit's fakeram model ORs writes, and its fakeregfile model has other ports than its LEF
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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Port budgets, derived from the top's (clocking document, "Port budgets")
[[timing.port]]
name = "bi_*"
modes = ["func"]
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bo_ready"
modes = ["func"]
input_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bo_*"
modes = ["func"]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
