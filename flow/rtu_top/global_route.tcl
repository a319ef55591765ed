# The partitions' views block M1 to M6. The global router also blocks the
# layer just above a block's obstructions when that layer is the highest it
# may use, so with M7 as the highest, M7 was closed over every partition
# and nets from the south strip to the north slices ran through the slices
# (70,000 gcells of overflow after the first pass). M8 is therefore in the
# router's range with no capacity, which keeps M7 open over the partitions
# and leaves M8 to the power grid.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# The tree's root nets carry a double-spacing rule. Under congestion the
# router drops it one net at a time and starts its iterations again, which
# took an hour in the node cache, so the rule is dropped before routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Nets across the node cache
# Placement buffers long nets along a straight line, and a few two-pin nets
# from the west channel to the east channel then run straight across the
# node cache, whose view leaves the top no horizontal layer there. Each gets
# a buffer in the nearer of the south and north strips, so that its route
# goes round the cache.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cache [[$block findInst u_node_cache] getBBox]
set die [$block getDieArea]
set south_y [expr {$::env(STRIP_SOUTH) / 2.0}]
set north_y [expr {double([$die yMax]) / $dbu - $::env(STRIP_NORTH) / 2.0}]
set middle_x [expr {([$cache xMin] + [$cache xMax]) / 2.0 / $dbu}]
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set west 0
  set east 0
  set inside 1
  set y_sum 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr west [expr {$x < [$cache xMin]}]
    incr east [expr {$x > [$cache xMax]}]
    set inside [expr {$inside && $y > [$cache yMin] && $y < [$cache yMax]}]
    set y_sum [expr {$y_sum + $y}]
    if {[$iterm getIoType] eq "INPUT"} {
      set load $iterm
    }
  }
  if {$west == 1 && $east == 1 && $inside} {
    lappend crossing [list $net $load [expr {$y_sum / 2.0 / $dbu}]]
  }
}

set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set cache_middle_y [expr {([$cache yMin] + [$cache yMax]) / 2.0 / $dbu}]
set index 0
foreach entry $crossing {
  lassign $entry net load y
  set strip_y [expr {$y < $cache_middle_y ? $south_y : $north_y}]
  set buffer [odb::dbInst_create $block $master cache_detour_$index]
  set detour [odb::dbNet_create $block cache_detour_net_$index]
  $load disconnect
  $load connect $detour
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $detour
  $buffer setLocation [expr {round($middle_x * $dbu)}] [expr {round($strip_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9211 "[$net getName] ([format %.1f $y] um) goes round the node cache through cache_detour_$index."
  incr index
}
utl::info FLW 9210 "Buffered $index nets round the node cache."
if {$index} {
  global_connect
  detailed_placement
}
