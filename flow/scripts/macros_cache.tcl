# Node-cache macros: low halves of the four banks in the north half, high
# halves in the south half, each half a 2 x 2 block around a centre channel
# that both columns face; tag SRAMs in the centre band

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]
set center [expr {($core_bottom + $core_top) / 2}]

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

# data SRAMs
# The west column is mirrored (MY) and the east one drawn as is (R0), so
# that every data SRAM's pins face the centre channel. Banks 0 and 1 form
# the outer row of each half and banks 2 and 3 the inner row, so that the
# crossbar's pair merges (banks 0 and 1, banks 2 and 3) run straight across
# the channel between two SRAMs whose pins stand at the same heights.
lassign [size_of [dict get $data 0 lo]] width height
set strip $::env(CACHE_SRAM_STRIP)
set end_gap $::env(CACHE_SRAM_END_GAP)
set row_gap $::env(CACHE_SRAM_ROW_GAP)
set west [expr {$core_left + $strip}]
set east [expr {$core_right - $strip - $width}]
foreach half {lo hi} {
  foreach bank {0 1 2 3} {
    set row [expr {$bank < 2 ? 0 : 1}]
    set offset [expr {$end_gap + $row * ($height + $row_gap)}]
    set y [expr {$half eq "lo" ? $core_top - $offset - $height : $core_bottom + $offset}]
    set inst [dict get $data $bank $half]
    if {$bank % 2} {
      place_macro -macro_name [$inst getName] -location [list $east $y] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list $west $y] -orientation MY
    }
  }
}

# tags: banks 0 and 1 above the center line, 2 and 3 below it, the two
# rows CACHE_TAG_GAP apart
lassign [size_of [dict get $tags 0]] width height
set tag_gap $::env(CACHE_TAG_GAP)
foreach bank {0 1 2 3} {
  set y [expr {$bank < 2 ? $center + $tag_gap / 2 : $center - $tag_gap / 2 - $height}]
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
