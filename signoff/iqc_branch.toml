# Branch partition, hardened and placed eight times in the top
include = "signoff/iqc_branch.limits.toml"
design = "designs/iqc_branch.json"
patience = 3

# The layout stage to judge: final by default, "place" for an early look at the placed database
[vars]
stage = "final"

[files]
synth = "build/iqc_branch/synth/synth.v"
def = "build/iqc_branch/$stage/$stage.def"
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

# The partition's latency bench around short malformed bursts (verification plan), which takes
# the history control's restore of a carrier through every cut length. Its burst FIFO probe stays
# out, so it reaches no signal inside the partition.
[[extra_bench]]
top = "iqc_latency_tb"
files = ["tb/unit/iqc_latency_tb.sv"]
plusargs = ["+cases=tests/cases"]

# The contention bench (verification plan): blocks of full and cut bursts that meet the word reads
# of the block before in the block buffer, bo_ready stalls and a full queue, and CARRIER_ENABLE
# writes timed against a burst with the branch gate still open or closed. Seed 0 holds bo_ready
# high outside the full-queue section.
[[extra_bench]]
top = "iqc_contention_tb"
files = ["tb/unit/iqc_contention_tb.sv"]
plusargs = ["+cases=tests/cases +seed=0", "+cases=tests/cases +seed=1"]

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin goes into its own two-stage synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst", "u_cfg_receiver.cfg_acknowledge", "u_cfg_receiver.cfg_loaded", "u_status_sender.status_request", "u_ring_node.cfg_request", "u_ring_node.status_acknowledge"]
reason = "handshake levels of the configuration and status transfers, and the core's reset seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_enable_shadow", "u_ring_node.cfg_profile_shadow", "u_status_sender.status_malformed_shadow", "u_status_sender.status_dropped_shadow"]
reason = "held shadow copies, captured at the far end only under the synchronized request"
