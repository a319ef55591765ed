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
