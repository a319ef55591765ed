include = "signoff/rtu_top.limits.toml"
design = "design.json"

# The partitions' views, the slice's from its ECO database; an early check
# may point these at views of an earlier stage.
[vars]
slice_views = "build/flow/rtu_slice/eco/results"
cache_views = "build/flow/rtu_node_cache/results"

[files]
synth = "build/flow/rtu_top/results/1_2_yosys.v"
odb = "build/flow/rtu_top/results/6_final.odb"
gds = "build/flow/rtu_top/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rtu_top.scan_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rtu_slice"
lef = "$slice_views/rtu_slice.lef"
gds = "build/flow/rtu_slice/eco/results/6_final.gds"
lib = { slow = "$slice_views/rtu_slice_slow.lib", typical = "$slice_views/rtu_slice_typical.lib", fast = "$slice_views/rtu_slice_fast.lib" }

[[macro]]
name = "rtu_node_cache"
lef = "$cache_views/rtu_node_cache.lef"
gds = "build/flow/rtu_node_cache/results/6_final.gds"
lib = { slow = "$cache_views/rtu_node_cache_slow.lib", typical = "$cache_views/rtu_node_cache_typical.lib", fast = "$cache_views/rtu_node_cache_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# register map bits that no register uses (interface description, Registers)
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]"]
reason = "no register uses reg_wdata[5:1]: ROOT ignores bits [5:0] and CONTROL and STATUS read bit 0 only"

# The register port's handshake between reg_clk and clk (rtu_reg_front, rtu_reg_block)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.acknowledge", "u_reg_front.request", "u_reg_block.core_up"]
reason = "request, acknowledge and the core's out-of-reset level are levels, each taken through a two-stage synchronizer (rtu_sync2) in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_write", "u_reg_front.request_wdata", "u_reg_front.request_addr"]
to = ["u_reg_block.command_write", "u_reg_block.command_bit", "u_reg_block.command_line", "u_reg_block.command_addr"]
reason = "the command is held from before request rises until after acknowledge; the core copies it on the rise of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data"]
to = ["u_reg_front.reg_rdata"]
reason = "read data is written in the cycle before acknowledge rises and held until the next access; the front end copies it on the rise of its synchronized acknowledge"

# M9 bumps, each rail on a 50 um pitch, five feed points under each
# 16 um pad; written by scripts/bump_sources.py, which says how
[power]
sources.VDD = [
  ["M9", 17.08, 17.0], ["M9", 17.08, 21.0], ["M9", 17.08, 25.0], ["M9", 17.08, 29.0], ["M9", 17.08, 33.0],
  ["M9", 17.08, 67.0], ["M9", 17.08, 71.0], ["M9", 17.08, 75.0], ["M9", 17.08, 79.0], ["M9", 17.08, 83.0],
  ["M9", 17.08, 117.0], ["M9", 17.08, 121.0], ["M9", 17.08, 125.0], ["M9", 17.08, 129.0], ["M9", 17.08, 133.0],
  ["M9", 17.08, 167.0], ["M9", 17.08, 171.0], ["M9", 17.08, 175.0], ["M9", 17.08, 179.0], ["M9", 17.08, 183.0],
  ["M9", 17.08, 217.0], ["M9", 17.08, 221.0], ["M9", 17.08, 225.0], ["M9", 17.08, 229.0], ["M9", 17.08, 233.0],
  ["M9", 17.08, 267.0], ["M9", 17.08, 271.0], ["M9", 17.08, 275.0], ["M9", 17.08, 279.0], ["M9", 17.08, 283.0],
  ["M9", 17.08, 317.0], ["M9", 17.08, 321.0], ["M9", 17.08, 325.0], ["M9", 17.08, 329.0], ["M9", 17.08, 333.0],
  ["M9", 67.08, 17.0], ["M9", 67.08, 21.0], ["M9", 67.08, 25.0], ["M9", 67.08, 29.0], ["M9", 67.08, 33.0],
  ["M9", 67.08, 67.0], ["M9", 67.08, 71.0], ["M9", 67.08, 75.0], ["M9", 67.08, 79.0], ["M9", 67.08, 83.0],
  ["M9", 67.08, 117.0], ["M9", 67.08, 121.0], ["M9", 67.08, 125.0], ["M9", 67.08, 129.0], ["M9", 67.08, 133.0],
  ["M9", 67.08, 167.0], ["M9", 67.08, 171.0], ["M9", 67.08, 175.0], ["M9", 67.08, 179.0], ["M9", 67.08, 183.0],
  ["M9", 67.08, 217.0], ["M9", 67.08, 221.0], ["M9", 67.08, 225.0], ["M9", 67.08, 229.0], ["M9", 67.08, 233.0],
  ["M9", 67.08, 267.0], ["M9", 67.08, 271.0], ["M9", 67.08, 275.0], ["M9", 67.08, 279.0], ["M9", 67.08, 283.0],
  ["M9", 67.08, 317.0], ["M9", 67.08, 321.0], ["M9", 67.08, 325.0], ["M9", 67.08, 329.0], ["M9", 67.08, 333.0],
  ["M9", 117.08, 17.0], ["M9", 117.08, 21.0], ["M9", 117.08, 25.0], ["M9", 117.08, 29.0], ["M9", 117.08, 33.0],
  ["M9", 117.08, 67.0], ["M9", 117.08, 71.0], ["M9", 117.08, 75.0], ["M9", 117.08, 79.0], ["M9", 117.08, 83.0],
  ["M9", 117.08, 117.0], ["M9", 117.08, 121.0], ["M9", 117.08, 125.0], ["M9", 117.08, 129.0], ["M9", 117.08, 133.0],
  ["M9", 117.08, 167.0], ["M9", 117.08, 171.0], ["M9", 117.08, 175.0], ["M9", 117.08, 179.0], ["M9", 117.08, 183.0],
  ["M9", 117.08, 217.0], ["M9", 117.08, 221.0], ["M9", 117.08, 225.0], ["M9", 117.08, 229.0], ["M9", 117.08, 233.0],
  ["M9", 117.08, 267.0], ["M9", 117.08, 271.0], ["M9", 117.08, 275.0], ["M9", 117.08, 279.0], ["M9", 117.08, 283.0],
  ["M9", 117.08, 317.0], ["M9", 117.08, 321.0], ["M9", 117.08, 325.0], ["M9", 117.08, 329.0], ["M9", 117.08, 333.0],
  ["M9", 167.08, 17.0], ["M9", 167.08, 21.0], ["M9", 167.08, 25.0], ["M9", 167.08, 29.0], ["M9", 167.08, 33.0],
  ["M9", 167.08, 67.0], ["M9", 167.08, 71.0], ["M9", 167.08, 75.0], ["M9", 167.08, 79.0], ["M9", 167.08, 83.0],
  ["M9", 167.08, 117.0], ["M9", 167.08, 121.0], ["M9", 167.08, 125.0], ["M9", 167.08, 129.0], ["M9", 167.08, 133.0],
  ["M9", 167.08, 167.0], ["M9", 167.08, 171.0], ["M9", 167.08, 175.0], ["M9", 167.08, 179.0], ["M9", 167.08, 183.0],
  ["M9", 167.08, 217.0], ["M9", 167.08, 221.0], ["M9", 167.08, 225.0], ["M9", 167.08, 229.0], ["M9", 167.08, 233.0],
  ["M9", 167.08, 267.0], ["M9", 167.08, 271.0], ["M9", 167.08, 275.0], ["M9", 167.08, 279.0], ["M9", 167.08, 283.0],
  ["M9", 167.08, 317.0], ["M9", 167.08, 321.0], ["M9", 167.08, 325.0], ["M9", 167.08, 329.0], ["M9", 167.08, 333.0],
  ["M9", 217.08, 17.0], ["M9", 217.08, 21.0], ["M9", 217.08, 25.0], ["M9", 217.08, 29.0], ["M9", 217.08, 33.0],
  ["M9", 217.08, 67.0], ["M9", 217.08, 71.0], ["M9", 217.08, 75.0], ["M9", 217.08, 79.0], ["M9", 217.08, 83.0],
  ["M9", 217.08, 117.0], ["M9", 217.08, 121.0], ["M9", 217.08, 125.0], ["M9", 217.08, 129.0], ["M9", 217.08, 133.0],
  ["M9", 217.08, 167.0], ["M9", 217.08, 171.0], ["M9", 217.08, 175.0], ["M9", 217.08, 179.0], ["M9", 217.08, 183.0],
  ["M9", 217.08, 217.0], ["M9", 217.08, 221.0], ["M9", 217.08, 225.0], ["M9", 217.08, 229.0], ["M9", 217.08, 233.0],
  ["M9", 217.08, 267.0], ["M9", 217.08, 271.0], ["M9", 217.08, 275.0], ["M9", 217.08, 279.0], ["M9", 217.08, 283.0],
  ["M9", 217.08, 317.0], ["M9", 217.08, 321.0], ["M9", 217.08, 325.0], ["M9", 217.08, 329.0], ["M9", 217.08, 333.0],
  ["M9", 267.08, 17.0], ["M9", 267.08, 21.0], ["M9", 267.08, 25.0], ["M9", 267.08, 29.0], ["M9", 267.08, 33.0],
  ["M9", 267.08, 67.0], ["M9", 267.08, 71.0], ["M9", 267.08, 75.0], ["M9", 267.08, 79.0], ["M9", 267.08, 83.0],
  ["M9", 267.08, 117.0], ["M9", 267.08, 121.0], ["M9", 267.08, 125.0], ["M9", 267.08, 129.0], ["M9", 267.08, 133.0],
  ["M9", 267.08, 167.0], ["M9", 267.08, 171.0], ["M9", 267.08, 175.0], ["M9", 267.08, 179.0], ["M9", 267.08, 183.0],
  ["M9", 267.08, 217.0], ["M9", 267.08, 221.0], ["M9", 267.08, 225.0], ["M9", 267.08, 229.0], ["M9", 267.08, 233.0],
  ["M9", 267.08, 267.0], ["M9", 267.08, 271.0], ["M9", 267.08, 275.0], ["M9", 267.08, 279.0], ["M9", 267.08, 283.0],
  ["M9", 267.08, 317.0], ["M9", 267.08, 321.0], ["M9", 267.08, 325.0], ["M9", 267.08, 329.0], ["M9", 267.08, 333.0],
  ["M9", 317.08, 17.0], ["M9", 317.08, 21.0], ["M9", 317.08, 25.0], ["M9", 317.08, 29.0], ["M9", 317.08, 33.0],
  ["M9", 317.08, 67.0], ["M9", 317.08, 71.0], ["M9", 317.08, 75.0], ["M9", 317.08, 79.0], ["M9", 317.08, 83.0],
  ["M9", 317.08, 117.0], ["M9", 317.08, 121.0], ["M9", 317.08, 125.0], ["M9", 317.08, 129.0], ["M9", 317.08, 133.0],
  ["M9", 317.08, 167.0], ["M9", 317.08, 171.0], ["M9", 317.08, 175.0], ["M9", 317.08, 179.0], ["M9", 317.08, 183.0],
  ["M9", 317.08, 217.0], ["M9", 317.08, 221.0], ["M9", 317.08, 225.0], ["M9", 317.08, 229.0], ["M9", 317.08, 233.0],
  ["M9", 317.08, 267.0], ["M9", 317.08, 271.0], ["M9", 317.08, 275.0], ["M9", 317.08, 279.0], ["M9", 317.08, 283.0],
  ["M9", 317.08, 317.0], ["M9", 317.08, 321.0], ["M9", 317.08, 325.0], ["M9", 317.08, 329.0], ["M9", 317.08, 333.0],
  ["M9", 367.08, 17.0], ["M9", 367.08, 21.0], ["M9", 367.08, 25.0], ["M9", 367.08, 29.0], ["M9", 367.08, 33.0],
  ["M9", 367.08, 67.0], ["M9", 367.08, 71.0], ["M9", 367.08, 75.0], ["M9", 367.08, 79.0], ["M9", 367.08, 83.0],
  ["M9", 367.08, 117.0], ["M9", 367.08, 121.0], ["M9", 367.08, 125.0], ["M9", 367.08, 129.0], ["M9", 367.08, 133.0],
  ["M9", 367.08, 167.0], ["M9", 367.08, 171.0], ["M9", 367.08, 175.0], ["M9", 367.08, 179.0], ["M9", 367.08, 183.0],
  ["M9", 367.08, 217.0], ["M9", 367.08, 221.0], ["M9", 367.08, 225.0], ["M9", 367.08, 229.0], ["M9", 367.08, 233.0],
  ["M9", 367.08, 267.0], ["M9", 367.08, 271.0], ["M9", 367.08, 275.0], ["M9", 367.08, 279.0], ["M9", 367.08, 283.0],
  ["M9", 367.08, 317.0], ["M9", 367.08, 321.0], ["M9", 367.08, 325.0], ["M9", 367.08, 329.0], ["M9", 367.08, 333.0],
  ["M9", 417.08, 17.0], ["M9", 417.08, 21.0], ["M9", 417.08, 25.0], ["M9", 417.08, 29.0], ["M9", 417.08, 33.0],
  ["M9", 417.08, 67.0], ["M9", 417.08, 71.0], ["M9", 417.08, 75.0], ["M9", 417.08, 79.0], ["M9", 417.08, 83.0],
  ["M9", 417.08, 117.0], ["M9", 417.08, 121.0], ["M9", 417.08, 125.0], ["M9", 417.08, 129.0], ["M9", 417.08, 133.0],
  ["M9", 417.08, 167.0], ["M9", 417.08, 171.0], ["M9", 417.08, 175.0], ["M9", 417.08, 179.0], ["M9", 417.08, 183.0],
  ["M9", 417.08, 217.0], ["M9", 417.08, 221.0], ["M9", 417.08, 225.0], ["M9", 417.08, 229.0], ["M9", 417.08, 233.0],
  ["M9", 417.08, 267.0], ["M9", 417.08, 271.0], ["M9", 417.08, 275.0], ["M9", 417.08, 279.0], ["M9", 417.08, 283.0],
  ["M9", 417.08, 317.0], ["M9", 417.08, 321.0], ["M9", 417.08, 325.0], ["M9", 417.08, 329.0], ["M9", 417.08, 333.0],
  ["M9", 467.08, 17.0], ["M9", 467.08, 21.0], ["M9", 467.08, 25.0], ["M9", 467.08, 29.0], ["M9", 467.08, 33.0],
  ["M9", 467.08, 67.0], ["M9", 467.08, 71.0], ["M9", 467.08, 75.0], ["M9", 467.08, 79.0], ["M9", 467.08, 83.0],
  ["M9", 467.08, 117.0], ["M9", 467.08, 121.0], ["M9", 467.08, 125.0], ["M9", 467.08, 129.0], ["M9", 467.08, 133.0],
  ["M9", 467.08, 167.0], ["M9", 467.08, 171.0], ["M9", 467.08, 175.0], ["M9", 467.08, 179.0], ["M9", 467.08, 183.0],
  ["M9", 467.08, 217.0], ["M9", 467.08, 221.0], ["M9", 467.08, 225.0], ["M9", 467.08, 229.0], ["M9", 467.08, 233.0],
  ["M9", 467.08, 267.0], ["M9", 467.08, 271.0], ["M9", 467.08, 275.0], ["M9", 467.08, 279.0], ["M9", 467.08, 283.0],
  ["M9", 467.08, 317.0], ["M9", 467.08, 321.0], ["M9", 467.08, 325.0], ["M9", 467.08, 329.0], ["M9", 467.08, 333.0],
  ["M9", 517.08, 17.0], ["M9", 517.08, 21.0], ["M9", 517.08, 25.0], ["M9", 517.08, 29.0], ["M9", 517.08, 33.0],
  ["M9", 517.08, 67.0], ["M9", 517.08, 71.0], ["M9", 517.08, 75.0], ["M9", 517.08, 79.0], ["M9", 517.08, 83.0],
  ["M9", 517.08, 117.0], ["M9", 517.08, 121.0], ["M9", 517.08, 125.0], ["M9", 517.08, 129.0], ["M9", 517.08, 133.0],
  ["M9", 517.08, 167.0], ["M9", 517.08, 171.0], ["M9", 517.08, 175.0], ["M9", 517.08, 179.0], ["M9", 517.08, 183.0],
  ["M9", 517.08, 217.0], ["M9", 517.08, 221.0], ["M9", 517.08, 225.0], ["M9", 517.08, 229.0], ["M9", 517.08, 233.0],
  ["M9", 517.08, 267.0], ["M9", 517.08, 271.0], ["M9", 517.08, 275.0], ["M9", 517.08, 279.0], ["M9", 517.08, 283.0],
  ["M9", 517.08, 317.0], ["M9", 517.08, 321.0], ["M9", 517.08, 325.0], ["M9", 517.08, 329.0], ["M9", 517.08, 333.0],
  ["M9", 567.08, 17.0], ["M9", 567.08, 21.0], ["M9", 567.08, 25.0], ["M9", 567.08, 29.0], ["M9", 567.08, 33.0],
  ["M9", 567.08, 67.0], ["M9", 567.08, 71.0], ["M9", 567.08, 75.0], ["M9", 567.08, 79.0], ["M9", 567.08, 83.0],
  ["M9", 567.08, 117.0], ["M9", 567.08, 121.0], ["M9", 567.08, 125.0], ["M9", 567.08, 129.0], ["M9", 567.08, 133.0],
  ["M9", 567.08, 167.0], ["M9", 567.08, 171.0], ["M9", 567.08, 175.0], ["M9", 567.08, 179.0], ["M9", 567.08, 183.0],
  ["M9", 567.08, 217.0], ["M9", 567.08, 221.0], ["M9", 567.08, 225.0], ["M9", 567.08, 229.0], ["M9", 567.08, 233.0],
  ["M9", 567.08, 267.0], ["M9", 567.08, 271.0], ["M9", 567.08, 275.0], ["M9", 567.08, 279.0], ["M9", 567.08, 283.0],
  ["M9", 567.08, 317.0], ["M9", 567.08, 321.0], ["M9", 567.08, 325.0], ["M9", 567.08, 329.0], ["M9", 567.08, 333.0],
]
sources.VSS = [
  ["M9", 11.08, 42.0], ["M9", 11.08, 46.0], ["M9", 11.08, 50.0], ["M9", 11.08, 54.0], ["M9", 11.08, 58.0],
  ["M9", 11.08, 92.0], ["M9", 11.08, 96.0], ["M9", 11.08, 100.0], ["M9", 11.08, 104.0], ["M9", 11.08, 108.0],
  ["M9", 11.08, 142.0], ["M9", 11.08, 146.0], ["M9", 11.08, 150.0], ["M9", 11.08, 154.0], ["M9", 11.08, 158.0],
  ["M9", 11.08, 192.0], ["M9", 11.08, 196.0], ["M9", 11.08, 200.0], ["M9", 11.08, 204.0], ["M9", 11.08, 208.0],
  ["M9", 11.08, 242.0], ["M9", 11.08, 246.0], ["M9", 11.08, 250.0], ["M9", 11.08, 254.0], ["M9", 11.08, 258.0],
  ["M9", 11.08, 292.0], ["M9", 11.08, 296.0], ["M9", 11.08, 300.0], ["M9", 11.08, 304.0], ["M9", 11.08, 308.0],
  ["M9", 11.08, 342.0], ["M9", 11.08, 346.0], ["M9", 11.08, 350.0], ["M9", 11.08, 354.0], ["M9", 11.08, 358.0],
  ["M9", 61.08, 42.0], ["M9", 61.08, 46.0], ["M9", 61.08, 50.0], ["M9", 61.08, 54.0], ["M9", 61.08, 58.0],
  ["M9", 61.08, 92.0], ["M9", 61.08, 96.0], ["M9", 61.08, 100.0], ["M9", 61.08, 104.0], ["M9", 61.08, 108.0],
  ["M9", 61.08, 142.0], ["M9", 61.08, 146.0], ["M9", 61.08, 150.0], ["M9", 61.08, 154.0], ["M9", 61.08, 158.0],
  ["M9", 61.08, 192.0], ["M9", 61.08, 196.0], ["M9", 61.08, 200.0], ["M9", 61.08, 204.0], ["M9", 61.08, 208.0],
  ["M9", 61.08, 242.0], ["M9", 61.08, 246.0], ["M9", 61.08, 250.0], ["M9", 61.08, 254.0], ["M9", 61.08, 258.0],
  ["M9", 61.08, 292.0], ["M9", 61.08, 296.0], ["M9", 61.08, 300.0], ["M9", 61.08, 304.0], ["M9", 61.08, 308.0],
  ["M9", 61.08, 342.0], ["M9", 61.08, 346.0], ["M9", 61.08, 350.0], ["M9", 61.08, 354.0], ["M9", 61.08, 358.0],
  ["M9", 111.08, 42.0], ["M9", 111.08, 46.0], ["M9", 111.08, 50.0], ["M9", 111.08, 54.0], ["M9", 111.08, 58.0],
  ["M9", 111.08, 92.0], ["M9", 111.08, 96.0], ["M9", 111.08, 100.0], ["M9", 111.08, 104.0], ["M9", 111.08, 108.0],
  ["M9", 111.08, 142.0], ["M9", 111.08, 146.0], ["M9", 111.08, 150.0], ["M9", 111.08, 154.0], ["M9", 111.08, 158.0],
  ["M9", 111.08, 192.0], ["M9", 111.08, 196.0], ["M9", 111.08, 200.0], ["M9", 111.08, 204.0], ["M9", 111.08, 208.0],
  ["M9", 111.08, 242.0], ["M9", 111.08, 246.0], ["M9", 111.08, 250.0], ["M9", 111.08, 254.0], ["M9", 111.08, 258.0],
  ["M9", 111.08, 292.0], ["M9", 111.08, 296.0], ["M9", 111.08, 300.0], ["M9", 111.08, 304.0], ["M9", 111.08, 308.0],
  ["M9", 111.08, 342.0], ["M9", 111.08, 346.0], ["M9", 111.08, 350.0], ["M9", 111.08, 354.0], ["M9", 111.08, 358.0],
  ["M9", 161.08, 42.0], ["M9", 161.08, 46.0], ["M9", 161.08, 50.0], ["M9", 161.08, 54.0], ["M9", 161.08, 58.0],
  ["M9", 161.08, 92.0], ["M9", 161.08, 96.0], ["M9", 161.08, 100.0], ["M9", 161.08, 104.0], ["M9", 161.08, 108.0],
  ["M9", 161.08, 142.0], ["M9", 161.08, 146.0], ["M9", 161.08, 150.0], ["M9", 161.08, 154.0], ["M9", 161.08, 158.0],
  ["M9", 161.08, 192.0], ["M9", 161.08, 196.0], ["M9", 161.08, 200.0], ["M9", 161.08, 204.0], ["M9", 161.08, 208.0],
  ["M9", 161.08, 242.0], ["M9", 161.08, 246.0], ["M9", 161.08, 250.0], ["M9", 161.08, 254.0], ["M9", 161.08, 258.0],
  ["M9", 161.08, 292.0], ["M9", 161.08, 296.0], ["M9", 161.08, 300.0], ["M9", 161.08, 304.0], ["M9", 161.08, 308.0],
  ["M9", 161.08, 342.0], ["M9", 161.08, 346.0], ["M9", 161.08, 350.0], ["M9", 161.08, 354.0], ["M9", 161.08, 358.0],
  ["M9", 211.08, 42.0], ["M9", 211.08, 46.0], ["M9", 211.08, 50.0], ["M9", 211.08, 54.0], ["M9", 211.08, 58.0],
  ["M9", 211.08, 92.0], ["M9", 211.08, 96.0], ["M9", 211.08, 100.0], ["M9", 211.08, 104.0], ["M9", 211.08, 108.0],
  ["M9", 211.08, 142.0], ["M9", 211.08, 146.0], ["M9", 211.08, 150.0], ["M9", 211.08, 154.0], ["M9", 211.08, 158.0],
  ["M9", 211.08, 192.0], ["M9", 211.08, 196.0], ["M9", 211.08, 200.0], ["M9", 211.08, 204.0], ["M9", 211.08, 208.0],
  ["M9", 211.08, 242.0], ["M9", 211.08, 246.0], ["M9", 211.08, 250.0], ["M9", 211.08, 254.0], ["M9", 211.08, 258.0],
  ["M9", 211.08, 292.0], ["M9", 211.08, 296.0], ["M9", 211.08, 300.0], ["M9", 211.08, 304.0], ["M9", 211.08, 308.0],
  ["M9", 211.08, 342.0], ["M9", 211.08, 346.0], ["M9", 211.08, 350.0], ["M9", 211.08, 354.0], ["M9", 211.08, 358.0],
  ["M9", 261.08, 42.0], ["M9", 261.08, 46.0], ["M9", 261.08, 50.0], ["M9", 261.08, 54.0], ["M9", 261.08, 58.0],
  ["M9", 261.08, 92.0], ["M9", 261.08, 96.0], ["M9", 261.08, 100.0], ["M9", 261.08, 104.0], ["M9", 261.08, 108.0],
  ["M9", 261.08, 142.0], ["M9", 261.08, 146.0], ["M9", 261.08, 150.0], ["M9", 261.08, 154.0], ["M9", 261.08, 158.0],
  ["M9", 261.08, 192.0], ["M9", 261.08, 196.0], ["M9", 261.08, 200.0], ["M9", 261.08, 204.0], ["M9", 261.08, 208.0],
  ["M9", 261.08, 242.0], ["M9", 261.08, 246.0], ["M9", 261.08, 250.0], ["M9", 261.08, 254.0], ["M9", 261.08, 258.0],
  ["M9", 261.08, 292.0], ["M9", 261.08, 296.0], ["M9", 261.08, 300.0], ["M9", 261.08, 304.0], ["M9", 261.08, 308.0],
  ["M9", 261.08, 342.0], ["M9", 261.08, 346.0], ["M9", 261.08, 350.0], ["M9", 261.08, 354.0], ["M9", 261.08, 358.0],
  ["M9", 311.08, 42.0], ["M9", 311.08, 46.0], ["M9", 311.08, 50.0], ["M9", 311.08, 54.0], ["M9", 311.08, 58.0],
  ["M9", 311.08, 92.0], ["M9", 311.08, 96.0], ["M9", 311.08, 100.0], ["M9", 311.08, 104.0], ["M9", 311.08, 108.0],
  ["M9", 311.08, 142.0], ["M9", 311.08, 146.0], ["M9", 311.08, 150.0], ["M9", 311.08, 154.0], ["M9", 311.08, 158.0],
  ["M9", 311.08, 192.0], ["M9", 311.08, 196.0], ["M9", 311.08, 200.0], ["M9", 311.08, 204.0], ["M9", 311.08, 208.0],
  ["M9", 311.08, 242.0], ["M9", 311.08, 246.0], ["M9", 311.08, 250.0], ["M9", 311.08, 254.0], ["M9", 311.08, 258.0],
  ["M9", 311.08, 292.0], ["M9", 311.08, 296.0], ["M9", 311.08, 300.0], ["M9", 311.08, 304.0], ["M9", 311.08, 308.0],
  ["M9", 311.08, 342.0], ["M9", 311.08, 346.0], ["M9", 311.08, 350.0], ["M9", 311.08, 354.0], ["M9", 311.08, 358.0],
  ["M9", 361.08, 42.0], ["M9", 361.08, 46.0], ["M9", 361.08, 50.0], ["M9", 361.08, 54.0], ["M9", 361.08, 58.0],
  ["M9", 361.08, 92.0], ["M9", 361.08, 96.0], ["M9", 361.08, 100.0], ["M9", 361.08, 104.0], ["M9", 361.08, 108.0],
  ["M9", 361.08, 142.0], ["M9", 361.08, 146.0], ["M9", 361.08, 150.0], ["M9", 361.08, 154.0], ["M9", 361.08, 158.0],
  ["M9", 361.08, 192.0], ["M9", 361.08, 196.0], ["M9", 361.08, 200.0], ["M9", 361.08, 204.0], ["M9", 361.08, 208.0],
  ["M9", 361.08, 242.0], ["M9", 361.08, 246.0], ["M9", 361.08, 250.0], ["M9", 361.08, 254.0], ["M9", 361.08, 258.0],
  ["M9", 361.08, 292.0], ["M9", 361.08, 296.0], ["M9", 361.08, 300.0], ["M9", 361.08, 304.0], ["M9", 361.08, 308.0],
  ["M9", 361.08, 342.0], ["M9", 361.08, 346.0], ["M9", 361.08, 350.0], ["M9", 361.08, 354.0], ["M9", 361.08, 358.0],
  ["M9", 411.08, 42.0], ["M9", 411.08, 46.0], ["M9", 411.08, 50.0], ["M9", 411.08, 54.0], ["M9", 411.08, 58.0],
  ["M9", 411.08, 92.0], ["M9", 411.08, 96.0], ["M9", 411.08, 100.0], ["M9", 411.08, 104.0], ["M9", 411.08, 108.0],
  ["M9", 411.08, 142.0], ["M9", 411.08, 146.0], ["M9", 411.08, 150.0], ["M9", 411.08, 154.0], ["M9", 411.08, 158.0],
  ["M9", 411.08, 192.0], ["M9", 411.08, 196.0], ["M9", 411.08, 200.0], ["M9", 411.08, 204.0], ["M9", 411.08, 208.0],
  ["M9", 411.08, 242.0], ["M9", 411.08, 246.0], ["M9", 411.08, 250.0], ["M9", 411.08, 254.0], ["M9", 411.08, 258.0],
  ["M9", 411.08, 292.0], ["M9", 411.08, 296.0], ["M9", 411.08, 300.0], ["M9", 411.08, 304.0], ["M9", 411.08, 308.0],
  ["M9", 411.08, 342.0], ["M9", 411.08, 346.0], ["M9", 411.08, 350.0], ["M9", 411.08, 354.0], ["M9", 411.08, 358.0],
  ["M9", 461.08, 42.0], ["M9", 461.08, 46.0], ["M9", 461.08, 50.0], ["M9", 461.08, 54.0], ["M9", 461.08, 58.0],
  ["M9", 461.08, 92.0], ["M9", 461.08, 96.0], ["M9", 461.08, 100.0], ["M9", 461.08, 104.0], ["M9", 461.08, 108.0],
  ["M9", 461.08, 142.0], ["M9", 461.08, 146.0], ["M9", 461.08, 150.0], ["M9", 461.08, 154.0], ["M9", 461.08, 158.0],
  ["M9", 461.08, 192.0], ["M9", 461.08, 196.0], ["M9", 461.08, 200.0], ["M9", 461.08, 204.0], ["M9", 461.08, 208.0],
  ["M9", 461.08, 242.0], ["M9", 461.08, 246.0], ["M9", 461.08, 250.0], ["M9", 461.08, 254.0], ["M9", 461.08, 258.0],
  ["M9", 461.08, 292.0], ["M9", 461.08, 296.0], ["M9", 461.08, 300.0], ["M9", 461.08, 304.0], ["M9", 461.08, 308.0],
  ["M9", 461.08, 342.0], ["M9", 461.08, 346.0], ["M9", 461.08, 350.0], ["M9", 461.08, 354.0], ["M9", 461.08, 358.0],
  ["M9", 511.08, 42.0], ["M9", 511.08, 46.0], ["M9", 511.08, 50.0], ["M9", 511.08, 54.0], ["M9", 511.08, 58.0],
  ["M9", 511.08, 92.0], ["M9", 511.08, 96.0], ["M9", 511.08, 100.0], ["M9", 511.08, 104.0], ["M9", 511.08, 108.0],
  ["M9", 511.08, 142.0], ["M9", 511.08, 146.0], ["M9", 511.08, 150.0], ["M9", 511.08, 154.0], ["M9", 511.08, 158.0],
  ["M9", 511.08, 192.0], ["M9", 511.08, 196.0], ["M9", 511.08, 200.0], ["M9", 511.08, 204.0], ["M9", 511.08, 208.0],
  ["M9", 511.08, 242.0], ["M9", 511.08, 246.0], ["M9", 511.08, 250.0], ["M9", 511.08, 254.0], ["M9", 511.08, 258.0],
  ["M9", 511.08, 292.0], ["M9", 511.08, 296.0], ["M9", 511.08, 300.0], ["M9", 511.08, 304.0], ["M9", 511.08, 308.0],
  ["M9", 511.08, 342.0], ["M9", 511.08, 346.0], ["M9", 511.08, 350.0], ["M9", 511.08, 354.0], ["M9", 511.08, 358.0],
  ["M9", 561.08, 42.0], ["M9", 561.08, 46.0], ["M9", 561.08, 50.0], ["M9", 561.08, 54.0], ["M9", 561.08, 58.0],
  ["M9", 561.08, 92.0], ["M9", 561.08, 96.0], ["M9", 561.08, 100.0], ["M9", 561.08, 104.0], ["M9", 561.08, 108.0],
  ["M9", 561.08, 142.0], ["M9", 561.08, 146.0], ["M9", 561.08, 150.0], ["M9", 561.08, 154.0], ["M9", 561.08, 158.0],
  ["M9", 561.08, 192.0], ["M9", 561.08, 196.0], ["M9", 561.08, 200.0], ["M9", 561.08, 204.0], ["M9", 561.08, 208.0],
  ["M9", 561.08, 242.0], ["M9", 561.08, 246.0], ["M9", 561.08, 250.0], ["M9", 561.08, 254.0], ["M9", 561.08, 258.0],
  ["M9", 561.08, 292.0], ["M9", 561.08, 296.0], ["M9", 561.08, 300.0], ["M9", 561.08, 304.0], ["M9", 561.08, 308.0],
  ["M9", 561.08, 342.0], ["M9", 561.08, 346.0], ["M9", 561.08, 350.0], ["M9", 561.08, 354.0], ["M9", 561.08, 358.0],
]
