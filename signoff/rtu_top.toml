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
