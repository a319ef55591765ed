# Outline, channels and utilization of the finished hierarchy
# openroad -exit -no_init scripts/check_targets.tcl, with TOP_DB and
# PARTITION_DBS ({level database} pairs)

set failures {}
set checked 0
set channel_limit 12.0
set aspect_target 1.6
set aspect_tolerance 0.01

proc expect {condition text} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $text
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# utilization of each partition: cells and macros over the core, without
# taps and fill
foreach {level file} $::env(PARTITION_DBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {FILLER*} [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  puts [format "%s: utilization %.1f%% of %.0f um2 (%s)" $level [expr {100.0 * $area / $core_area}] \
    $core_area [file tail $file]]
  incr checked
  odb::dbDatabase_destroy $db
}

# top: outline and partitions
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
set aspect [expr {$width / $height}]
puts [format "rtu_top: outline %.3f x %.3f um, %.4f to 1" $width $height $aspect]
expect {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target} \
  [format "outline is %.4f to 1, not %.1f" $aspect $aspect_target]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
expect {[llength $partitions] == 5} "[llength $partitions] partitions at the top, planned 5"

# A channel is the gap between two partitions that face each other with no
# third partition between them.
proc overlap {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) - max($low1, $low2)}]
}
set channels 0
foreach first $partitions {
  foreach second $partitions {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
      set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set between [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0} {
      set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      set between [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    } else {
      continue
    }
    lassign $between x1 y1 x2 y2
    set blocked 0
    foreach third $partitions {
      if {$third eq $first || $third eq $second} {
        continue
      }
      set c [$third getBBox]
      if {[overlap $x1 $x2 [$c xMin] [$c xMax]] > 0 && [overlap $y1 $y2 [$c yMin] [$c yMax]] > 0} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    set gap [microns $block $gap]
    puts [format "rtu_top: channel %s to %s, %.3f um" [$first getName] [$second getName] $gap]
    expect {$gap <= $channel_limit} \
      [format "channel %s to %s is %.3f um, limit %.1f" [$first getName] [$second getName] $gap $channel_limit]
  }
}
expect {$channels > 0} "no channel found between the partitions"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "target check: [llength $failures] failures"
  exit 1
}
puts "target check: $checked checks passed"
