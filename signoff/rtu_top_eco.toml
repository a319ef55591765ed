include = "signoff/rtu_top.limits.toml"
name = "rtu_top_eco"
design = "design.json"

# The top with the node cache after the late change to bank selection: the
# cache's views and layout from its ECO database, the rest as in rtu_top.
[vars]
slice_views = "build/flow/rtu_slice/eco/results"
cache_views = "build/eco/rtu_node_cache/results"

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
gds = "build/eco/rtu_node_cache/results/6_final.gds"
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
  ["M9", 14.08, 17.0], ["M9", 14.08, 21.0], ["M9", 14.08, 25.0], ["M9", 14.08, 29.0], ["M9", 14.08, 33.0],
  ["M9", 14.08, 67.0], ["M9", 14.08, 71.0], ["M9", 14.08, 75.0], ["M9", 14.08, 79.0], ["M9", 14.08, 83.0],
  ["M9", 14.08, 117.0], ["M9", 14.08, 121.0], ["M9", 14.08, 125.0], ["M9", 14.08, 129.0], ["M9", 14.08, 133.0],
  ["M9", 14.08, 167.0], ["M9", 14.08, 171.0], ["M9", 14.08, 175.0], ["M9", 14.08, 179.0], ["M9", 14.08, 183.0],
  ["M9", 14.08, 217.0], ["M9", 14.08, 221.0], ["M9", 14.08, 225.0], ["M9", 14.08, 229.0], ["M9", 14.08, 233.0],
  ["M9", 14.08, 267.0], ["M9", 14.08, 271.0], ["M9", 14.08, 275.0], ["M9", 14.08, 279.0], ["M9", 14.08, 283.0],
  ["M9", 14.08, 317.0], ["M9", 14.08, 321.0], ["M9", 14.08, 325.0], ["M9", 14.08, 329.0], ["M9", 14.08, 333.0],
  ["M9", 64.08, 17.0], ["M9", 64.08, 21.0], ["M9", 64.08, 25.0], ["M9", 64.08, 29.0], ["M9", 64.08, 33.0],
  ["M9", 64.08, 67.0], ["M9", 64.08, 71.0], ["M9", 64.08, 75.0], ["M9", 64.08, 79.0], ["M9", 64.08, 83.0],
  ["M9", 64.08, 117.0], ["M9", 64.08, 121.0], ["M9", 64.08, 125.0], ["M9", 64.08, 129.0], ["M9", 64.08, 133.0],
  ["M9", 64.08, 167.0], ["M9", 64.08, 171.0], ["M9", 64.08, 175.0], ["M9", 64.08, 179.0], ["M9", 64.08, 183.0],
  ["M9", 64.08, 217.0], ["M9", 64.08, 221.0], ["M9", 64.08, 225.0], ["M9", 64.08, 229.0], ["M9", 64.08, 233.0],
  ["M9", 64.08, 267.0], ["M9", 64.08, 271.0], ["M9", 64.08, 275.0], ["M9", 64.08, 279.0], ["M9", 64.08, 283.0],
  ["M9", 64.08, 317.0], ["M9", 64.08, 321.0], ["M9", 64.08, 325.0], ["M9", 64.08, 329.0], ["M9", 64.08, 333.0],
  ["M9", 114.08, 17.0], ["M9", 114.08, 21.0], ["M9", 114.08, 25.0], ["M9", 114.08, 29.0], ["M9", 114.08, 33.0],
  ["M9", 114.08, 67.0], ["M9", 114.08, 71.0], ["M9", 114.08, 75.0], ["M9", 114.08, 79.0], ["M9", 114.08, 83.0],
  ["M9", 114.08, 117.0], ["M9", 114.08, 121.0], ["M9", 114.08, 125.0], ["M9", 114.08, 129.0], ["M9", 114.08, 133.0],
  ["M9", 114.08, 167.0], ["M9", 114.08, 171.0], ["M9", 114.08, 175.0], ["M9", 114.08, 179.0], ["M9", 114.08, 183.0],
  ["M9", 114.08, 217.0], ["M9", 114.08, 221.0], ["M9", 114.08, 225.0], ["M9", 114.08, 229.0], ["M9", 114.08, 233.0],
  ["M9", 114.08, 267.0], ["M9", 114.08, 271.0], ["M9", 114.08, 275.0], ["M9", 114.08, 279.0], ["M9", 114.08, 283.0],
  ["M9", 114.08, 317.0], ["M9", 114.08, 321.0], ["M9", 114.08, 325.0], ["M9", 114.08, 329.0], ["M9", 114.08, 333.0],
  ["M9", 164.08, 17.0], ["M9", 164.08, 21.0], ["M9", 164.08, 25.0], ["M9", 164.08, 29.0], ["M9", 164.08, 33.0],
  ["M9", 164.08, 67.0], ["M9", 164.08, 71.0], ["M9", 164.08, 75.0], ["M9", 164.08, 79.0], ["M9", 164.08, 83.0],
  ["M9", 164.08, 117.0], ["M9", 164.08, 121.0], ["M9", 164.08, 125.0], ["M9", 164.08, 129.0], ["M9", 164.08, 133.0],
  ["M9", 164.08, 167.0], ["M9", 164.08, 171.0], ["M9", 164.08, 175.0], ["M9", 164.08, 179.0], ["M9", 164.08, 183.0],
  ["M9", 164.08, 217.0], ["M9", 164.08, 221.0], ["M9", 164.08, 225.0], ["M9", 164.08, 229.0], ["M9", 164.08, 233.0],
  ["M9", 164.08, 267.0], ["M9", 164.08, 271.0], ["M9", 164.08, 275.0], ["M9", 164.08, 279.0], ["M9", 164.08, 283.0],
  ["M9", 164.08, 317.0], ["M9", 164.08, 321.0], ["M9", 164.08, 325.0], ["M9", 164.08, 329.0], ["M9", 164.08, 333.0],
  ["M9", 214.08, 17.0], ["M9", 214.08, 21.0], ["M9", 214.08, 25.0], ["M9", 214.08, 29.0], ["M9", 214.08, 33.0],
  ["M9", 214.08, 67.0], ["M9", 214.08, 71.0], ["M9", 214.08, 75.0], ["M9", 214.08, 79.0], ["M9", 214.08, 83.0],
  ["M9", 214.08, 117.0], ["M9", 214.08, 121.0], ["M9", 214.08, 125.0], ["M9", 214.08, 129.0], ["M9", 214.08, 133.0],
  ["M9", 214.08, 167.0], ["M9", 214.08, 171.0], ["M9", 214.08, 175.0], ["M9", 214.08, 179.0], ["M9", 214.08, 183.0],
  ["M9", 214.08, 217.0], ["M9", 214.08, 221.0], ["M9", 214.08, 225.0], ["M9", 214.08, 229.0], ["M9", 214.08, 233.0],
  ["M9", 214.08, 267.0], ["M9", 214.08, 271.0], ["M9", 214.08, 275.0], ["M9", 214.08, 279.0], ["M9", 214.08, 283.0],
  ["M9", 214.08, 317.0], ["M9", 214.08, 321.0], ["M9", 214.08, 325.0], ["M9", 214.08, 329.0], ["M9", 214.08, 333.0],
  ["M9", 264.08, 17.0], ["M9", 264.08, 21.0], ["M9", 264.08, 25.0], ["M9", 264.08, 29.0], ["M9", 264.08, 33.0],
  ["M9", 264.08, 67.0], ["M9", 264.08, 71.0], ["M9", 264.08, 75.0], ["M9", 264.08, 79.0], ["M9", 264.08, 83.0],
  ["M9", 264.08, 117.0], ["M9", 264.08, 121.0], ["M9", 264.08, 125.0], ["M9", 264.08, 129.0], ["M9", 264.08, 133.0],
  ["M9", 264.08, 167.0], ["M9", 264.08, 171.0], ["M9", 264.08, 175.0], ["M9", 264.08, 179.0], ["M9", 264.08, 183.0],
  ["M9", 264.08, 217.0], ["M9", 264.08, 221.0], ["M9", 264.08, 225.0], ["M9", 264.08, 229.0], ["M9", 264.08, 233.0],
  ["M9", 264.08, 267.0], ["M9", 264.08, 271.0], ["M9", 264.08, 275.0], ["M9", 264.08, 279.0], ["M9", 264.08, 283.0],
  ["M9", 264.08, 317.0], ["M9", 264.08, 321.0], ["M9", 264.08, 325.0], ["M9", 264.08, 329.0], ["M9", 264.08, 333.0],
  ["M9", 314.08, 17.0], ["M9", 314.08, 21.0], ["M9", 314.08, 25.0], ["M9", 314.08, 29.0], ["M9", 314.08, 33.0],
  ["M9", 314.08, 67.0], ["M9", 314.08, 71.0], ["M9", 314.08, 75.0], ["M9", 314.08, 79.0], ["M9", 314.08, 83.0],
  ["M9", 314.08, 117.0], ["M9", 314.08, 121.0], ["M9", 314.08, 125.0], ["M9", 314.08, 129.0], ["M9", 314.08, 133.0],
  ["M9", 314.08, 167.0], ["M9", 314.08, 171.0], ["M9", 314.08, 175.0], ["M9", 314.08, 179.0], ["M9", 314.08, 183.0],
  ["M9", 314.08, 217.0], ["M9", 314.08, 221.0], ["M9", 314.08, 225.0], ["M9", 314.08, 229.0], ["M9", 314.08, 233.0],
  ["M9", 314.08, 267.0], ["M9", 314.08, 271.0], ["M9", 314.08, 275.0], ["M9", 314.08, 279.0], ["M9", 314.08, 283.0],
  ["M9", 314.08, 317.0], ["M9", 314.08, 321.0], ["M9", 314.08, 325.0], ["M9", 314.08, 329.0], ["M9", 314.08, 333.0],
  ["M9", 364.08, 17.0], ["M9", 364.08, 21.0], ["M9", 364.08, 25.0], ["M9", 364.08, 29.0], ["M9", 364.08, 33.0],
  ["M9", 364.08, 67.0], ["M9", 364.08, 71.0], ["M9", 364.08, 75.0], ["M9", 364.08, 79.0], ["M9", 364.08, 83.0],
  ["M9", 364.08, 117.0], ["M9", 364.08, 121.0], ["M9", 364.08, 125.0], ["M9", 364.08, 129.0], ["M9", 364.08, 133.0],
  ["M9", 364.08, 167.0], ["M9", 364.08, 171.0], ["M9", 364.08, 175.0], ["M9", 364.08, 179.0], ["M9", 364.08, 183.0],
  ["M9", 364.08, 217.0], ["M9", 364.08, 221.0], ["M9", 364.08, 225.0], ["M9", 364.08, 229.0], ["M9", 364.08, 233.0],
  ["M9", 364.08, 267.0], ["M9", 364.08, 271.0], ["M9", 364.08, 275.0], ["M9", 364.08, 279.0], ["M9", 364.08, 283.0],
  ["M9", 364.08, 317.0], ["M9", 364.08, 321.0], ["M9", 364.08, 325.0], ["M9", 364.08, 329.0], ["M9", 364.08, 333.0],
  ["M9", 414.08, 17.0], ["M9", 414.08, 21.0], ["M9", 414.08, 25.0], ["M9", 414.08, 29.0], ["M9", 414.08, 33.0],
  ["M9", 414.08, 67.0], ["M9", 414.08, 71.0], ["M9", 414.08, 75.0], ["M9", 414.08, 79.0], ["M9", 414.08, 83.0],
  ["M9", 414.08, 117.0], ["M9", 414.08, 121.0], ["M9", 414.08, 125.0], ["M9", 414.08, 129.0], ["M9", 414.08, 133.0],
  ["M9", 414.08, 167.0], ["M9", 414.08, 171.0], ["M9", 414.08, 175.0], ["M9", 414.08, 179.0], ["M9", 414.08, 183.0],
  ["M9", 414.08, 217.0], ["M9", 414.08, 221.0], ["M9", 414.08, 225.0], ["M9", 414.08, 229.0], ["M9", 414.08, 233.0],
  ["M9", 414.08, 267.0], ["M9", 414.08, 271.0], ["M9", 414.08, 275.0], ["M9", 414.08, 279.0], ["M9", 414.08, 283.0],
  ["M9", 414.08, 317.0], ["M9", 414.08, 321.0], ["M9", 414.08, 325.0], ["M9", 414.08, 329.0], ["M9", 414.08, 333.0],
  ["M9", 464.08, 17.0], ["M9", 464.08, 21.0], ["M9", 464.08, 25.0], ["M9", 464.08, 29.0], ["M9", 464.08, 33.0],
  ["M9", 464.08, 67.0], ["M9", 464.08, 71.0], ["M9", 464.08, 75.0], ["M9", 464.08, 79.0], ["M9", 464.08, 83.0],
  ["M9", 464.08, 117.0], ["M9", 464.08, 121.0], ["M9", 464.08, 125.0], ["M9", 464.08, 129.0], ["M9", 464.08, 133.0],
  ["M9", 464.08, 167.0], ["M9", 464.08, 171.0], ["M9", 464.08, 175.0], ["M9", 464.08, 179.0], ["M9", 464.08, 183.0],
  ["M9", 464.08, 217.0], ["M9", 464.08, 221.0], ["M9", 464.08, 225.0], ["M9", 464.08, 229.0], ["M9", 464.08, 233.0],
  ["M9", 464.08, 267.0], ["M9", 464.08, 271.0], ["M9", 464.08, 275.0], ["M9", 464.08, 279.0], ["M9", 464.08, 283.0],
  ["M9", 464.08, 317.0], ["M9", 464.08, 321.0], ["M9", 464.08, 325.0], ["M9", 464.08, 329.0], ["M9", 464.08, 333.0],
  ["M9", 514.08, 17.0], ["M9", 514.08, 21.0], ["M9", 514.08, 25.0], ["M9", 514.08, 29.0], ["M9", 514.08, 33.0],
  ["M9", 514.08, 67.0], ["M9", 514.08, 71.0], ["M9", 514.08, 75.0], ["M9", 514.08, 79.0], ["M9", 514.08, 83.0],
  ["M9", 514.08, 117.0], ["M9", 514.08, 121.0], ["M9", 514.08, 125.0], ["M9", 514.08, 129.0], ["M9", 514.08, 133.0],
  ["M9", 514.08, 167.0], ["M9", 514.08, 171.0], ["M9", 514.08, 175.0], ["M9", 514.08, 179.0], ["M9", 514.08, 183.0],
  ["M9", 514.08, 217.0], ["M9", 514.08, 221.0], ["M9", 514.08, 225.0], ["M9", 514.08, 229.0], ["M9", 514.08, 233.0],
  ["M9", 514.08, 267.0], ["M9", 514.08, 271.0], ["M9", 514.08, 275.0], ["M9", 514.08, 279.0], ["M9", 514.08, 283.0],
  ["M9", 514.08, 317.0], ["M9", 514.08, 321.0], ["M9", 514.08, 325.0], ["M9", 514.08, 329.0], ["M9", 514.08, 333.0],
  ["M9", 564.08, 17.0], ["M9", 564.08, 21.0], ["M9", 564.08, 25.0], ["M9", 564.08, 29.0], ["M9", 564.08, 33.0],
  ["M9", 564.08, 67.0], ["M9", 564.08, 71.0], ["M9", 564.08, 75.0], ["M9", 564.08, 79.0], ["M9", 564.08, 83.0],
  ["M9", 564.08, 117.0], ["M9", 564.08, 121.0], ["M9", 564.08, 125.0], ["M9", 564.08, 129.0], ["M9", 564.08, 133.0],
  ["M9", 564.08, 167.0], ["M9", 564.08, 171.0], ["M9", 564.08, 175.0], ["M9", 564.08, 179.0], ["M9", 564.08, 183.0],
  ["M9", 564.08, 217.0], ["M9", 564.08, 221.0], ["M9", 564.08, 225.0], ["M9", 564.08, 229.0], ["M9", 564.08, 233.0],
  ["M9", 564.08, 267.0], ["M9", 564.08, 271.0], ["M9", 564.08, 275.0], ["M9", 564.08, 279.0], ["M9", 564.08, 283.0],
  ["M9", 564.08, 317.0], ["M9", 564.08, 321.0], ["M9", 564.08, 325.0], ["M9", 564.08, 329.0], ["M9", 564.08, 333.0],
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

# rays whose node lines share one cache place or sixteen, held places, a dropped reread, a dropped
# step and a bank without its reserve, runs beyond the twelve that the design's bench may hold
[[extra_bench]]
top = "rtu_tb"
files = ["tb/rtu_tb_l1.sv", "tb/rtu_tb_triangle.sv", "tb/rtu_tb_regs.sv", "tb/rtu_tb.sv"]
plusargs = ["+test=one_place", "+test=sixteen_places", "+test=held_place", "+test=dropped_reread",
  "+test=bank_reserve", "+test=dropped_step"]
timescale = "1ns/1ps"
