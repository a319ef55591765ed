# rtu_top: the top level, with the slices and the node cache as hardened partitions
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west: ray intake
[[timing.port]]
name = ["ray_in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# east: leaf requests, completions, tmax updates
[[timing.port]]
name = ["leaf_*", "done_*", "tmax_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# north: miss requests and fills
[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# south: register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# reset and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every pin during scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained all-hit workload, as a percentage of peak node visits per cycle
[[goal]]
figure = "bench_visit_rate_pct"
min = 75

# outline: partitions at their utilization, 12 um channels, 1.6 : 1 (594.432 x 371.52 um)
[[goal]]
figure = "die_area_um2"
max = 221000
