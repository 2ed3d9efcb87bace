# Esashi-PFB transmit bridge, flat block on ASAP7 without SLVT

kind = "block"
kit = "asap7"

# planned size is about 51,000 placed cells; this is a ceiling at twice that
cells = 102000

[limits]
ir_drop_pct = 3

# clocks, functional mode
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# TLP ingress from the switch core, west edge
[[timing.port]]
name = "tlp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# FDI toward the adapter, east edge
[[timing.port]]
name = "fdi_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# credit link from the receive block, across the die
[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite register port, on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0

# one 64-byte FDI beat per cycle
[[goal]]
figure = "bench_fdi_gbps"
min = 54.4

# first TLP beat on the west edge to first beat on FDI
[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline at the specification's 46% utilization: the frozen RTL's memories and cells cover 50,646 um2 at
# its first placement, which fills a 3:2 core of about 406 by 271 um inside 2.16 um margins
[[goal]]
figure = "die_area_um2"
max = 113000
