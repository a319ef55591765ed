# The data SRAM columns block M1 to M4 in both bank bands, and the lines
# from all four banks run north and south past them to both halves of the
# cache. With the kit's 25% held back on every layer, global routing kept
# 10,000 overflowing gcells there, nearly all vertical, so the vertical
# layers keep 5%.
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05

# Beside the inner row of each block, the channel holds its two SRAMs' pin
# escape, and with 95% of M3 and M5 open to it the router also sent the
# passing lines there (outer pair merges, far answers, the high fill half).
# The detailed router left every one of its markers on those two stretches.
# They keep 45% of M3 and M5 back, so that the passing lines go over the
# SRAM columns on M5 and M6 instead. The stretch stops 2 um short of the
# SRAMs: a gcell over an SRAM's edge has no M3 left, and the reduction there
# wrapped round to 65,533 tracks (GRT-0114) and made M3 ten times as large.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inner {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank([23])_data_(lo|hi)} [$inst getName] -> bank half]} {
    dict set inner $half $bank [$inst getBBox]
  }
}
foreach half {lo hi} {
  set west_box [dict get $inner $half 2]
  set east_box [dict get $inner $half 3]
  set channel [list [expr {double([$west_box xMax]) / $dbu + 2}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu - 2}] [expr {double([$west_box yMax]) / $dbu}]]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.45
  }
  puts "inner-row channel of the $half halves: $channel"
}
