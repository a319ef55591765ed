# Top partitions: the node cache as a column in the middle, slices 0 and 1
# west of it (north, south), slices 2 and 3 east of it, mirrored about y so
# that their cache pins face west

set block [ord::get_db_block]
set south $::env(STRIP_SOUTH)
set cache_x [expr {$::env(STRIP_WEST) + $::env(SLICE_WIDTH) + $::env(CHANNEL_X)}]
set east_x [expr {$cache_x + $::env(CACHE_WIDTH) + $::env(CHANNEL_X)}]
set north_y [expr {$south + $::env(SLICE_HEIGHT) + $::env(CHANNEL_Y)}]
set places [dict create \
  0 [list $::env(STRIP_WEST) $north_y R0] \
  1 [list $::env(STRIP_WEST) $south R0] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x $south MY]]

# Positions are already on the tracks that the partitions' pins use. A
# mirrored slice's south pins then lie half an M5 pitch off the tracks,
# and the router finds no access to them, so that slice is moved by the
# distance from its clock pin to the nearest M5 track.
proc track_shift {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set x [lindex [$iterm getAvgXY] 1]
  set index [lsearch -sorted -integer -bisect $tracks $x]
  set track [lindex $tracks $index]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && $next - $x < $x - $track} {
    set track $next
  }
  return [expr {double($track - $x) / [$block getDbUnitsPerMicron]}]
}

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rtu_node_cache"} {
    place_macro -macro_name [$inst getName] -location [list $cache_x $south] -orientation R0 -exact
  } elseif {$master eq "rtu_slice" && [regexp {u_slice(\d)$} [$inst getName] -> index]} {
    lassign [dict get $places $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    if {$orientation eq "MY"} {
      set shift [expr {round([track_shift $inst clk] * [$block getDbUnitsPerMicron])}]
      lassign [$inst getLocation] left bottom
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$left + $shift}] $bottom
    }
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 5} {
  utl::error FLW 9170 "placed $placed partitions, expected five"
}

# Channels between the slices on each side and between slices and cache stay
# free of logic. Their blockages are soft, so that repeaters on the nets that
# cross them can still stand there.
set channels [list \
  [list $::env(STRIP_WEST) [expr {$south + $::env(SLICE_HEIGHT)}] [expr {$cache_x - $::env(CHANNEL_X)}] $north_y] \
  [list $east_x [expr {$south + $::env(SLICE_HEIGHT)}] [expr {$east_x + $::env(SLICE_WIDTH)}] $north_y] \
  [list [expr {$cache_x - $::env(CHANNEL_X)}] $south $cache_x [expr {$south + $::env(CACHE_HEIGHT)}]] \
  [list [expr {$cache_x + $::env(CACHE_WIDTH)}] $south $east_x [expr {$south + $::env(CACHE_HEIGHT)}]]]
foreach channel $channels {
  create_blockage -region $channel -soft
}
