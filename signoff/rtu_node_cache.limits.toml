# rtu_node_cache: the node-cache partition with its 4x4 crossbar
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw."fakeram7_64x256" = 2.0
macro_mw."fakeram7_64x28" = 0.4

# outline at 46% utilization at the start of placement (120.96 x 317.472 um)
[[goal]]
figure = "die_area_um2"
max = 38500
