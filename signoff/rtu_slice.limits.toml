# rtu_slice: the traversal slice partition, placed four times
kind = "block"
kit = "asap7"
# twice the slice's estimate at two box-test lanes (85,000 synthesized cells)
cells = 170000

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
macro_mw."fakeregfile_64x64" = 0.9

# outline at 52% utilization at the start of placement (203.52 x 152.736 um)
[[goal]]
figure = "die_area_um2"
max = 31100
