include = "signoff/rtu_node_cache.limits.toml"
design = "designs/rtu_node_cache.json"

[files]
synth = "build/flow/rtu_node_cache/results/1_2_yosys.v"
odb = "build/flow/rtu_node_cache/eco/results/6_final.odb"
gds = "build/flow/rtu_node_cache/eco/results/6_final.gds"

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

# bank conflicts under contention, a run beyond the twelve that the design's bench may hold
[[extra_bench]]
top = "rtu_tb"
files = ["rtl/rtu_top.sv", "rtl/rtu_top_*.sv", "rtl/rtu_reg_*.sv", "rtl/rtu_sync2.sv", "rtl/rtu_slice.sv",
  "rtl/rtu_slice_*.sv", "rtl/rtu_box_*.sv", "rtl/rtu_regfile_64x64.sv", "tb/rtu_tb_l1.sv",
  "tb/rtu_tb_triangle.sv", "tb/rtu_tb_regs.sv", "tb/rtu_tb.sv"]
plusargs = ["+test=bank_conflicts +seed=1"]
timescale = "1ns/1ps"

# rays whose node lines share one cache place or sixteen, a line whose fills keep
# meeting holds of its place while other rays come, a woken ray whose reread
# or whose step the slice drops, and a ray whose bank lacks its reserve while
# three banks miss
[[extra_bench]]
top = "rtu_tb"
files = ["rtl/rtu_top.sv", "rtl/rtu_top_*.sv", "rtl/rtu_reg_*.sv", "rtl/rtu_sync2.sv", "rtl/rtu_slice.sv",
  "rtl/rtu_slice_*.sv", "rtl/rtu_box_*.sv", "rtl/rtu_regfile_64x64.sv", "tb/rtu_tb_l1.sv",
  "tb/rtu_tb_triangle.sv", "tb/rtu_tb_regs.sv", "tb/rtu_tb.sv"]
plusargs = ["+test=one_place", "+test=sixteen_places", "+test=held_place", "+test=dropped_reread",
  "+test=bank_reserve", "+test=dropped_step"]
timescale = "1ns/1ps"
