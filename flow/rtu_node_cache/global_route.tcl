# The data SRAM columns block M1 to M4 in both bank bands, and the lines
# from all four banks run north and south past them to both halves of the
# cache. With the kit's 25% held back on every layer, global routing kept
# 10,000 overflowing gcells there, nearly all vertical, so the vertical
# layers keep 5%.
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05

# The tree's root nets carry a double-spacing rule. Under congestion the
# router drops it one net at a time and starts its iterations again, which
# took an hour here, so the rule is dropped before routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
