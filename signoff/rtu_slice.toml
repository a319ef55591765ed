include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

[files]
synth = "build/flow/rtu_slice/results/1_2_yosys.v"
odb = "build/flow/rtu_slice/eco/results/6_final.odb"
gds = "build/flow/rtu_slice/eco/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rtu_slice.scan_shift.sdc"]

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
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# macros of the other partitions, for the bench
[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# steps whose leaf requests wait with their slot, for a full leaf queue or for
# the slot's count, a run beyond the twelve that the design's bench may hold
[[extra_bench]]
top = "rtu_tb"
files = ["rtl/rtu_top.sv", "rtl/rtu_top_*.sv", "rtl/rtu_reg_*.sv", "rtl/rtu_sync2.sv", "rtl/rtu_node_cache.sv",
  "rtl/rtu_cache_*.sv", "rtl/rtu_bank_select.sv", "rtl/rtu_sram_1rw_64x28.sv", "tb/rtu_tb_l1.sv",
  "tb/rtu_tb_triangle.sv", "tb/rtu_tb_regs.sv", "tb/rtu_tb.sv"]
plusargs = ["+test=dropped_step"]
timescale = "1ns/1ps"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# node fields that the slice never reads
[[allow]]
what = "unread_input"
names = ["node_rsp_data[120]", "node_rsp_data[121]", "node_rsp_data[122]",
  "node_rsp_data[123]", "node_rsp_data[124]", "node_rsp_data[125]",
  "node_rsp_data[126]", "node_rsp_data[127]", "node_rsp_data[456]",
  "node_rsp_data[457]", "node_rsp_data[458]", "node_rsp_data[459]",
  "node_rsp_data[460]", "node_rsp_data[461]", "node_rsp_data[462]",
  "node_rsp_data[463]", "node_rsp_data[464]", "node_rsp_data[465]",
  "node_rsp_data[466]", "node_rsp_data[467]", "node_rsp_data[468]",
  "node_rsp_data[469]", "node_rsp_data[470]", "node_rsp_data[471]",
  "node_rsp_data[472]", "node_rsp_data[473]", "node_rsp_data[474]",
  "node_rsp_data[475]", "node_rsp_data[476]", "node_rsp_data[477]",
  "node_rsp_data[478]", "node_rsp_data[479]", "node_rsp_data[480]",
  "node_rsp_data[481]", "node_rsp_data[482]", "node_rsp_data[483]",
  "node_rsp_data[484]", "node_rsp_data[485]", "node_rsp_data[486]",
  "node_rsp_data[487]", "node_rsp_data[488]", "node_rsp_data[489]",
  "node_rsp_data[490]", "node_rsp_data[491]", "node_rsp_data[492]",
  "node_rsp_data[493]", "node_rsp_data[494]", "node_rsp_data[495]",
  "node_rsp_data[496]", "node_rsp_data[497]", "node_rsp_data[498]",
  "node_rsp_data[499]", "node_rsp_data[500]", "node_rsp_data[501]",
  "node_rsp_data[502]", "node_rsp_data[503]", "node_rsp_data[504]",
  "node_rsp_data[505]", "node_rsp_data[506]", "node_rsp_data[507]",
  "node_rsp_data[508]", "node_rsp_data[509]", "node_rsp_data[510]",
  "node_rsp_data[511]"]
reason = "bits [127:120] and [511:456] of a node are reserved fields of the node format, written as 0 and never read"
