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
# Placement buffers long nets along a straight line, and a few nets from
# the west channel to the east channel then run straight across the node
# cache, whose view leaves the top no horizontal layer there. The loads of
# such a net on the far side of the cache from its driver, level with the
# cache, move to a buffer in the nearer of the south and north strips, so
# that their route goes round the cache. Two-pin nets alone were taken
# first; a three-pin net of slice 2's ray stage, from the west channel to
# the north strip and to the east channel, then overflowed the global
# route across the cache (212 gcells).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cache [[$block findInst u_node_cache] getBBox]
set die [$block getDieArea]
set south_y [expr {$::env(STRIP_SOUTH) / 2.0}]
set north_y [expr {double([$die yMax]) / $dbu - $::env(STRIP_NORTH) / 2.0}]
proc cache_side {iterm cache} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= [$cache yMin] || $y >= [$cache yMax]} {
    return [list strip $y]
  } elseif {$x < [$cache xMin]} {
    return [list west $y]
  } elseif {$x > [$cache xMax]} {
    return [list east $y]
  }
  return [list over $y]
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [cache_side $driver $cache] driver_side driver_y
  if {$driver_side ni {west east}} {
    continue
  }
  set far_side [expr {$driver_side eq "west" ? "east" : "west"}]
  set loads {}
  set y_sum $driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [cache_side $iterm $cache] side y
    if {$side eq $far_side} {
      lappend loads $iterm
      set y_sum [expr {$y_sum + $y}]
    }
  }
  if {[llength $loads]} {
    lappend crossing [list $net $loads [expr {$y_sum / ([llength $loads] + 1.0) / $dbu}]]
  }
}

# The buffers of each strip stand evenly along the cache's width. Placed
# at one point, run D's 25 buffers of the south strip were legalized into
# a patch of 4 by 3 um, and the first detailed-route pass then made no
# progress past 20% for an hour.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set cache_middle_y [expr {([$cache yMin] + [$cache yMax]) / 2.0 / $dbu}]
set cache_x_min [expr {[$cache xMin] / double($dbu)}]
set cache_width [expr {([$cache xMax] - [$cache xMin]) / double($dbu)}]
set strip_count [dict create south 0 north 0]
foreach entry $crossing {
  dict incr strip_count [expr {[lindex $entry 2] < $cache_middle_y ? "south" : "north"}]
}
set strip_index [dict create south 0 north 0]
# The hook runs in the repair session and again in the routing session,
# where nets that repair buffered can cross the cache anew: the new
# buffers take the next free numbers.
set index 0
set added 0
foreach entry $crossing {
  while {[$block findInst cache_detour_$index] ne "NULL" || [$block findNet cache_detour_net_$index] ne "NULL"} {
    incr index
  }
  lassign $entry net loads y
  set strip [expr {$y < $cache_middle_y ? "south" : "north"}]
  set strip_y [expr {$strip eq "south" ? $south_y : $north_y}]
  set middle_x [expr {$cache_x_min + $cache_width * ([dict get $strip_index $strip] + 0.5) / [dict get $strip_count $strip]}]
  dict incr strip_index $strip
  set buffer [odb::dbInst_create $block $master cache_detour_$index]
  set detour [odb::dbNet_create $block cache_detour_net_$index]
  foreach load $loads {
    $load disconnect
    $load connect $detour
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $detour
  $buffer setLocation [expr {round($middle_x * $dbu)}] [expr {round($strip_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9217 "[$net getName] ([format %.1f $y] um, [llength $loads] far loads) goes round the node cache through cache_detour_$index."
  incr index
  incr added
}
utl::info FLW 9216 "Buffered $added nets round the node cache."
if {$added} {
  global_connect
  detailed_placement
}
