include = "signoff/pfb.limits.toml"
design = "design.json"

# about 170,000 cells at the routed stage
patience = 4

# aclk is clk divided by two outside the block, rising with every other clk edge
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/pfb/1_synth.v"
odb = "build/pfb/${stage}.odb"
gds = "build/pfb/${stage}.gds"

# power windows that the workload run prints; the idle window is a second run with -D window=idle
[vars]
window = "full"

# the database judged: the final one, or an earlier stage with -D stage=NAME while the layout is unfinished
stage = "10_final"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[[mode]]
name = "func"
sdc = ["flow/pfb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pfb.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# scan ports in capture, as any pin at the edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

# tester budgets while shifting, a quarter of the 10 ns cycle
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# functional ports keep their budgets while shifting
[[timing.port]]
name = "tlp_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fdi_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asserted and released through two-flop synchronizers, so both edges reach the logic on a clock edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# register port
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every register access completes with OKAY, as the AXI4-Lite port of the interface notes states"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset of an address is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a writable field in bits 31:24"

# hand-off views, committed as make commit-views copies them after make views
[[rebuilt]]
committed = "views/pfb.lef"
built = "build/pfb/views/pfb.lef"

[[rebuilt]]
committed = "views/pfb_ss.lib"
built = "build/pfb/views/pfb_ss.lib"

[[rebuilt]]
committed = "views/pfb_tt.lib"
built = "build/pfb/views/pfb_tt.lib"

[[rebuilt]]
committed = "views/pfb_ff.lib"
built = "build/pfb/views/pfb_ff.lib"
