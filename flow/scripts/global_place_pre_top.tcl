# Top before global placement: port registers held at their pins

# Left free, the placer drew leaf lane 0 after its slices into the
# south-west corner, 560 um from its output pins, and moving its registers
# to the pins afterwards left the logic behind them in that corner. So the
# port registers go to their pins first, are legalized there and stay fixed
# while the rest is placed around them. Held at their pins without
# legalization, stacked on one spot, they made the placer diverge (GPL-0305).
set block [ord::get_db_block]

# The cells have no place yet, and the script moves placed cells only.
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
    lappend unplaced $inst
  }
}
source $::env(SCRIPTS)/port_registers.tcl
set held [dict create]
foreach inst $unplaced {
  if {[$inst getLocation] ne {0 0}} {
    dict set held $inst 1
  } else {
    $inst setPlacementStatus NONE
  }
}

# The held cells get free sites near their pins by a simple search over
# rows, since the detailed placer would legalize every other cell too and
# takes minutes on their unplaced positions. Overlaps with taps are left to
# the detailed placement after global placement.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [expr {[$core dy] / $row_height}]
set taken [dict create]

proc free_x {intervals x width left right step} {
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach candidate [list [expr {$x - $offset * $step}] [expr {$x + $offset * $step}]] {
      if {$candidate < $left || $candidate + $width > $right} {
        continue
      }
      set clear 1
      foreach interval $intervals {
        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

foreach inst [dict keys $held] {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set home [expr {round(double($y - [$core yMin]) / $row_height)}]
  set placed 0
  for {set distance 0} {$distance < 40 && !$placed} {incr distance} {
    foreach index [lsort -unique [list [expr {$home - $distance}] [expr {$home + $distance}]]] {
      if {$index < 0 || $index >= $rows} {
        continue
      }
      set intervals [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
      set spot [free_x $intervals $x $width [$core xMin] [$core xMax] $site_width]
      if {$spot ne ""} {
        $inst setLocation $spot [expr {[$core yMin] + $index * $row_height}]
        $inst setOrient [expr {$index % 2 ? "MX" : "R0"}]
        dict lappend taken $index [list $spot [expr {$spot + $width}]]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    utl::error FLW 9195 "No free site near the pin for [$inst getName]."
  }
  $inst setPlacementStatus FIRM
}
utl::info FLW 9194 "Holding [dict size $held] port registers and their buffers at their pins."
