# Node-cache macros: data SRAMs in two columns back to back in the middle, low
# halves west (pins west) and high halves east (mirrored, pins east); banks 0
# and 1 in the north half, 2 and 3 in the south half; tag SRAMs in the center
# band, even banks west and odd banks east

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set center [expr {($core_bottom + $core_top) / 2}]
set half_height [expr {($core_top - $core_bottom) / 2}]

set data {}
set tags {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {bank(\d+)_data_(lo|hi)} [$inst getName] -> bank half]} {
    dict set data $bank $half $inst
  } elseif {[regexp {bank(\d+)_tag} [$inst getName] -> bank]} {
    dict set tags $bank $inst
  }
}
if {[dict size $data] != 4 || [dict size $tags] != 4} {
  utl::error FLW 9140 "expected data and tag SRAMs of four banks, found [dict keys $data] and [dict keys $tags]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Each half holds two banks, stacked. With CACHE_SRAM_END_GAP set, each pair
# stands that far from the cache's north or south edge, which leaves the centre
# band wide for the lines that cross between the halves; otherwise the pair
# is centered in its half.
lassign [size_of [dict get $data 0 lo]] width height
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_origin [lindex [$m4_grid getGridY] 0]
set track_step [expr {[lindex [$m4_grid getGridY] 1] - $track_origin}]
foreach bank {0 1 2 3} {
  set half_bottom [expr {$bank < 2 ? $center : $core_bottom}]
  set y [expr {$half_bottom + ($half_height - 2 * $height) / 2 + ($bank % 2 ? 0 : $height)}]
  if {[env_var_exists_and_non_empty CACHE_SRAM_END_GAP]} {
    set gap $::env(CACHE_SRAM_END_GAP)
    if {$bank < 2} {
      set y [expr {$core_top - $gap - 2 * $height + ($bank % 2 ? 0 : $height)}]
    } else {
      set y [expr {$core_bottom + $gap + ($bank % 2 ? 0 : $height)}]
    }
  }
  if {[env_var_exists_and_non_empty CACHE_SRAM_FLIP_INNER] && $bank in {1 2}} {
    foreach half {lo hi} left [list [expr {$middle - $width}] $middle] orient {MX R180} {
      set inst [dict get $data $bank $half]
      $inst setOrient $orient
      $inst setLocation 0 0
      set box [$inst getBBox]
      $inst setLocation [expr {round($left * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]

      # The turned bank's pins come off the M4 tracks (detailed route found
      # no path to them), so the bank moves onto the nearest track away from
      # its pair's outer bank.
      set pin [[$inst findITerm "rd_out\[0\]"] getBBox]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set off [expr {($pin_y - $track_origin) % $track_step}]
      set shift [expr {$bank == 1 ? -$off : ($off ? $track_step - $off : 0)}]
      set location [$inst getLocation]
      $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
    }
    continue
  }
  place_macro -macro_name [[dict get $data $bank lo] getName] -location [list [expr {$middle - $width}] $y] -orientation R0
  place_macro -macro_name [[dict get $data $bank hi] getName] -location [list $middle $y] -orientation MY
}

# tags: banks 0 and 1 above the center line, 2 and 3 below it
lassign [size_of [dict get $tags 0]] width height
foreach bank {0 1 2 3} {
  set y [expr {$bank < 2 ? $center : $center - $height}]
  if {$bank % 2} {
    place_macro -macro_name [[dict get $tags $bank] getName] -location [list $middle $y] -orientation MY
  } else {
    place_macro -macro_name [[dict get $tags $bank] getName] -location [list [expr {$middle - $width}] $y] -orientation R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
