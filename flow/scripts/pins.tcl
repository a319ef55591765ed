# Pin placement shared by the levels

# Pins stand three tracks apart, on M4 at the west and east edges and on M5
# at the north and south edges. Every position is a track of the level and,
# through the arrangement in common.mk, of the top.
set ::pin_step 0.144
set ::track_offset 0.012
set ::track_pitch 0.048

# cache port groups in edge order, as named in the node cache; a slice names
# them node_GROUP
set ::cache_port_groups {req_valid req_slot req_line req_credit rsp_valid rsp_status rsp_slot rsp_entry rsp_gen rsp_data rsp_drop}

proc on_track {position} {
  return [expr {$::track_offset + round(($position - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# the bit ports of a bus, in bit order, or the port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 9130 "No port $name."
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc ports_bits {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Pins go one step apart along an edge from start (um), rising in x or y.
proc place_edge {pins edge start} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set position [on_track $start]
  foreach pin $pins {
    switch $edge {
      west { set location [list 0 $position]; set layer M4; set size {0.24 0.024} }
      east { set location [list $width $position]; set layer M4; set size {0.24 0.024} }
      south { set location [list $position 0]; set layer M5; set size {0.024 0.24} }
      north { set location [list $position $height]; set layer M5; set size {0.024 0.24} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $::pin_step}]
  }
}

# start of a run of pins centered on a position
proc centered_start {pins center} {
  return [expr {$center - ([llength $pins] - 1) * $::pin_step / 2}]
}

# A slice's cache pins are centered on its cache edge, and the node cache
# places each slice's pins at the same heights, offset by the slice's place.
proc cache_port_start {count} {
  return [centered_start [lrepeat $count x] [expr {$::env(SLICE_HEIGHT) / 2}]]
}

# Every port must have its place.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set shapes [$bterm getBPins]
    if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 9131 "[llength $missing] ports have no place, such as [lrange $missing 0 4]."
  }
}
