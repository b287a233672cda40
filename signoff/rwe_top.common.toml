# Engine top, shared settings

# The top holds eight slices, about 220,000 cells in all: each tool gets four
# times its time-out
patience = 4

# Hardened slice
[[macro]]
name = "rwe_slice"
lef = "build/rwe_slice-$variant/views/rwe_slice.lef"
gds = "build/rwe_slice-$variant/6_final.gds"
lib = { slow = "build/rwe_slice-$variant/views/rwe_slice_ss.lib", fast = "build/rwe_slice-$variant/views/rwe_slice_ff.lib", typical = "build/rwe_slice-$variant/views/rwe_slice_tt.lib" }

# Memories inside the slice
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
max_delay_ns = 1.0             # crossings and resets are bounded to one core period

[[mode]]
name = "func"
sdc = ["constraints/rwe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwe_top.shift.sdc"]

[[timing.port]]                # egress pipes keep their functional budgets while shifting
name = ["eg*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]                # APB keeps its functional budgets while shifting
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]                # scan chains from the tester against clk, with ten core cycles in func
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]                # every input driven by a mid-size buffer, every output loaded by a register and its wire
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "every APB register is a 32-bit word, so the byte address bits 1 and 0 are not decoded; the slave grants every access whatever its protection type, as the APB4 protocol allows a slave to"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each through its own rwe_reset_sync in every domain that it resets; presetn also through a second pclk synchronizer whose last stage has no clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the resets are held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "ack_toggle"]
reason = "APB request toggle into clk and its acknowledge toggle into pclk, each through two flops whose first stage the core reset clears"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data", "request_strobe", "response_data", "response_error"]
reason = "held by the sender from its toggle until the acknowledge, and sampled only once the synchronized toggle has arrived"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains, and the RTL leaves the top's own ten chains open with their scan_out bits tied low"
