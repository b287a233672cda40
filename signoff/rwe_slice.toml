include = ["signoff/rwe_slice.limits.toml", "signoff/rwe_slice.sources.toml"]
name = "rwe_slice-$variant"
design = "designs/rwe_slice-$variant.json"

[vars]
variant = "base"

[files]
synth = "build/rwe_slice-$variant/1_synth.v"
odb = "build/rwe_slice-$variant/6_final.odb"
gds = "build/rwe_slice-$variant/6_final.gds"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[timing]
max_slew_ns = 0.15             # the SDC sets a transition limit of 150 ps
max_fanout = 32                # the SDC sets a fanout limit of 32
max_delay_ns = 1.0             # the static shard index is bounded to one core period

[[mode]]
name = "func"
sdc = ["constraints/rwe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwe_slice.shift.sdc"]

[[timing.port]]                # egress pipe, the top's budget plus its port buffer and wire
name = ["eg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.47]

[[timing.port]]                # broadcast bus and reset from the top's quarter-point registers
name = ["bc_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]

[[timing.port]]                # gather and probe results to the top's quarter-point registers
name = ["gt_*", "pb_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.35]

[[timing.port]]                # scan chains in functional mode, timed like the inner edge
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[timing.port]]                # scan chains in shift, the top's budget plus 1.0 ns of top wiring
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]

[[timing.port]]                # every input driven by a top buffer, every output loaded by one
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "static"
from = ["cfg_shard_id"]
reason = "tied to the slice index at the top, so it never changes while the slice runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains, which the RTL leaves open with scan_out tied low"
