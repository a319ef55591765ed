include = "signoff/rtu_node_cache.limits.toml"
name = "rtu_node_cache_eco"

# The patched sources and their synthesis are written by make eco-src and
# make eco-synth, and the ECO database by make eco-cache.
design = "build/eco/src/rtu_node_cache.json"

[files]
synth = "build/eco/rtu_node_cache/synth/results/1_2_yosys.v"
odb = "build/eco/rtu_node_cache/results/6_final.odb"
gds = "build/eco/rtu_node_cache/results/6_final.gds"

# The ECO edits only bank selection on the routed cache: outline, pins, their
# order and the clock tree stay, and no cell of the routed database moves,
# the SRAMs among them.
[frozen]
start = "build/flow/rtu_node_cache/eco/results/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill is taken out around the new and reconnected cells and placed again once they are legal, so its cells are new"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_node_cache.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rtu_node_cache.scan_shift.sdc"]

# partition port budgets, derived in the plan's section on budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# macros of the other partitions, for the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# The workload must still make three quarters of peak after the change.
[[goal]]
figure = "bench_visit_rate_pct"
min = 75

# change count of the ECO, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

# rays whose node lines share one cache place or sixteen, held places, a dropped reread, a dropped
# step and a bank without its reserve, on the patched copy as the design's bench
[[extra_bench]]
top = "rtu_tb"
files = ["build/eco/src/rtl/rtu_top.sv", "build/eco/src/rtl/rtu_top_*.sv", "build/eco/src/rtl/rtu_reg_*.sv",
  "build/eco/src/rtl/rtu_sync2.sv", "build/eco/src/rtl/rtu_slice.sv", "build/eco/src/rtl/rtu_slice_*.sv",
  "build/eco/src/rtl/rtu_box_*.sv", "build/eco/src/rtl/rtu_regfile_64x64.sv", "build/eco/src/tb/rtu_tb_l1.sv",
  "build/eco/src/tb/rtu_tb_triangle.sv", "build/eco/src/tb/rtu_tb_regs.sv", "build/eco/src/tb/rtu_tb.sv"]
plusargs = ["+test=one_place", "+test=sixteen_places", "+test=held_place", "+test=dropped_reread",
  "+test=bank_reserve", "+test=dropped_step"]
timescale = "1ns/1ps"
