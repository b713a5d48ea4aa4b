kind = "block"
kit = "ihp-sg13g2"
# twice the 31,000-cell estimate, since synthesis settings alone move the count by half
cells = 62000

[limits]
# 2% at 1.25 times the workload power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.353
uncertainty_ns = [0.05, 0.221]

[[timing.clock]]
name = "clk_axi"
modes = ["func", "bist"]
period_ns = 14.706
uncertainty_ns = [0.05, 0.442]

[[timing.clock]]
name = "clk_egr"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "egr_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "axi_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "test_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[goal]]
figure = "bench_payload_mbps"
min = 645.0

# all 12 macros: 8 x 256x64, 2 x 256x32 single-port, 2 x 256x32 two-port
[[goal]]
figure = "macro_area_um2"
min = 1036900.0

# outline fixed at RTL freeze: 56% utilization at 1.6:1 gives a die of 2065.44 x 1300.32 um
[[goal]]
figure = "die_area_um2"
max = 2690000.0
