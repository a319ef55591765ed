# Top clock trunk, sourced by cts.tcl in place of the stock tree

# The stock tree builder clusters the top's registers as if they filled the
# die, while they lie in four thin strips up to 560 um apart, and it spread
# their arrivals over 840 ps. So the trunk is placed here by hand, from the
# clock pin along the south strip and up the side strips, and up the
# channels beside the cache into the north strip. A tap buffer at every stop
# drives the registers nearest to it, and each clock gate has a tap of its
# own. The tree builder then makes only the leaves below the taps, and delay
# buffers ahead of the early taps bring every tap to one mean arrival.
#
# A partition's registers see its clock pin's arrival plus its own insertion
# delay. So each partition pin gets a feed of its own, a chain from the
# clock pin that ends in a buffer beside the partition pin, and is clocked
# that much earlier than the top's registers. cts.tcl hangs each partition
# pin on the feed beside it, the only clock net within CLOCK_SRAM_REACH.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [[$block findBTerm clk] getNet]
set ::trunk_count 0

# A buffer at a point (um), on the site grid of the row below it, driven by
# the given net. Returns the buffer.
proc clock_buffer {master input x y} {
  global block dbu core site_width row_height
  set name clock_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x [expr {round($x * $dbu)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set row [expr {(round($y * $dbu) - [$core yMin]) / $row_height}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Buffers along a path of corners (um) from a net, one at least every step.
# Returns the buffers in order.
proc clock_chain {input corners step} {
  set buffers {}
  lassign [lindex $corners 0] x y
  foreach corner [lrange $corners 1 end] {
    lassign $corner next_x next_y
    set stops [expr {max(1, int(ceil((abs($next_x - $x) + abs($next_y - $y)) / $step)))}]
    for {set stop 1} {$stop <= $stops} {incr stop} {
      set inst [clock_buffer $::trunk_master $input \
        [expr {$x + ($next_x - $x) * $stop / double($stops)}] [expr {$y + ($next_y - $y) * $stop / double($stops)}]]
      lappend buffers $inst
      set input [output_net $inst]
    }
    lassign $corner x y
  }
  return $buffers
}

# Delay buffers added ahead of a buffer, beside it
proc add_delay {inst count} {
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [$inst findITerm A]
    set delay [clock_buffer $::delay_master [$input getNet] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    $input disconnect
    $input connect [output_net $delay]
  }
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {
    set value [get_property $pin arrival_max_rise]
    expr {[string is double -strict $value] ? $value : [continue]}
  }]
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Input ports' registers on drivers of their own
# Hold repair adds delay after a driver only while that driver's setup
# slack allows it. At global route miss_ready's input buffer also fed the
# miss merge's count logic (setup -26.7 ps), so the 125 to 161 ps of hold at
# u_miss_merge/ready_q was never repaired. So each register that an input
# port's net or its input buffer feeds among other loads gets a buffer of
# its own beside it, whose setup slack is that register's.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set split 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" || [$bterm getName] in {clk reg_clk scan_en}} {
    continue
  }
  set nets [list $port_net]
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "D" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set buffer [odb::dbInst_create $block $master port_hold_[incr split]]
      set output [odb::dbNet_create $block port_hold_${split}_net]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}
utl::info FLW 9219 "$split input-port registers moved to buffers of their own."

# outline
set south $::env(STRIP_SOUTH)
set north [expr {$south + $::env(CACHE_HEIGHT)}]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle [expr {$width / 2}]
set south_y [expr {$south / 2}]
set north_y [expr {($north + $height) / 2}]
set west_x [expr {$::env(STRIP_WEST) / 2}]
set east_x [expr {$width - $::env(STRIP_EAST) / 2}]
set cache_x [expr {$::env(STRIP_WEST) + $::env(SLICE_WIDTH) + $::env(CHANNEL_X)}]
set channel_y [expr {$south + $::env(SLICE_HEIGHT) + $::env(CHANNEL_Y) / 2}]
set west_channel [expr {$cache_x - $::env(CHANNEL_X) / 2}]
set east_channel [expr {$cache_x + $::env(CACHE_WIDTH) + $::env(CHANNEL_X) / 2}]
set step $::env(CLOCK_TRUNK_STEP)

# registers and clock gates on the clock net, to be moved onto the taps
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}

# The clock pin is modelled with a weak driver, so it drives one entry
# buffer beside it, and every chain starts beside that buffer.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set entry [clock_buffer $trunk_master $clock_net [expr {double($pin_x) / $dbu}] 0]

# Register trunk from one root buffer. On each side one branch runs along
# the south strip and up the side strip, and another up the channel beside
# the cache into the north strip, where it turns both ways. Around the
# corners the north strip's middle stood 830 um from the root, and its
# registers set the delay of all the others.
set root [clock_buffer $trunk_master [output_net $entry] $middle $south_y]
set trunk {}
foreach side_x [list $west_x $east_x] channel_x [list $west_channel $east_channel] {
  set toward [expr {$side_x < $middle ? -1 : 1}]
  lappend trunk {*}[clock_chain [output_net $root] [list \
    [list $middle $south_y] [list $side_x $south_y] [list $side_x [expr {$north_y - $step / 2}]]] $step]
  set up [clock_chain [output_net $root] [list \
    [list $middle $south_y] [list $channel_x $south_y] [list $channel_x $north_y]] $step]
  lappend trunk {*}$up
  foreach end_x [list $side_x [expr {$middle + $toward * $step / 4}]] {
    lappend trunk {*}[clock_chain [output_net [lindex $up end]] [list \
      [list $channel_x $north_y] [list $end_x $north_y]] $step]
  }
}

# one tap beside every trunk buffer
set taps {}
foreach inst [concat $root $trunk] {
  lassign [$inst getLocation] x y
  lappend taps [clock_buffer $trunk_master [output_net $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A gate more than a trunk step from the middle of its registers goes
# there. The ray data registers of slices 2 and 3 stand 400 um from the
# gates that placement left beside the slices, and the tree then clocked
# them 300 ps late. Their enables come from the intake in the west, so the
# move shortens them too.
proc move_to_registers {gate pins} {
  if {![llength $pins]} {
    return
  }
  set xs [lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$gate getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= $::step * $::dbu} {
    return
  }
  $gate setLocation $x $y
  utl::info FLW 9215 [format "%s moves %.0f um to the middle of its registers." [$gate getName] \
    [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $::dbu}]]

  # Its other inputs are taken from the net nearest to it in the buffer
  # tree of their source, since the buffers that placement laid toward the
  # old place would carry them there and back.
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $::clock_net} {
      continue
    }
    set source [$iterm getNet]
    while {[$source getFirstOutput] ne "NULL" && [string match BUF* [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    set nearest $source
    set distance inf
    set pending [list $source]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [lrange [$driver getAvgXY] 1 2] net_x net_y
        set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$length < $distance} {
          set nearest $net
          set distance $length
        }
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    $iterm disconnect
    $iterm connect $nearest
  }
}

# Each register goes to the nearest tap. Each clock gate gets a tap of its
# own beside it, fed from the trunk ahead of the nearest tap's delay, so
# that its registers can be balanced apart. A gate is clocked earlier than
# its registers by its own delay and the tree below it.
set members [dict create]
set gated_members [dict create]
set gate_taps [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins {}
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated getIoType] eq "INPUT"} {
        lappend pins $gated
      }
    }
    dict set gated_members $inst $pins
    move_to_registers $inst $pins
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set nearest ""
  set distance inf
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$length < $distance} {
      set nearest $tap
      set distance $length
    }
  }
  $iterm disconnect
  if {[dict exists $gated_members $inst]} {
    set gate_tap [clock_buffer $trunk_master [[$nearest findITerm A] getNet] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $iterm connect [output_net $gate_tap]
    dict set gate_taps $inst $gate_tap
  } else {
    $iterm connect [output_net $nearest]
    dict lappend members $nearest $iterm
  }
}

# Registers out of reach of their tap
# The tree builder hangs a register far from the rest of its tap's
# registers on a long leaf. The reset copies in the channel between the
# slice rows stood 113 and 157 um from their leaf drivers, one of them
# 45.5 ps late at FF, and leaf lane 0's handshake registers 44 to 52 um.
# So registers further than CLOCK_TAP_REACH from their tap are gathered
# into groups of that radius, and each group gets a tap of its own at its
# middle, fed from the trunk beside the old tap and balanced like it.
set tap_reach [expr {$::env(CLOCK_TAP_REACH) * $dbu}]
foreach tap [dict keys $members] {
  lassign [$tap getLocation] tap_x tap_y
  set near {}
  set far {}
  foreach iterm [dict get $members $tap] {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {abs($x - $tap_x) + abs($y - $tap_y) > $tap_reach} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  if {[llength $near]} {
    dict set members $tap $near
  } else {
    dict unset members $tap
  }
  while {[llength $far]} {
    lassign [lrange [[lindex $far 0] getAvgXY] 1 2] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $tap_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / double([llength $group]) / $dbu}]
    set local [clock_buffer $trunk_master [[$tap findITerm A] getNet] $x $y]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [output_net $local]
    }
    dict set members $local $group
    lappend taps $local
    utl::info FLW 9218 [format "Tap %s at %.1f %.1f um for %d registers beyond %.0f um of %s." [$local getName] \
      $x $y [llength $group] $::env(CLOCK_TAP_REACH) [$tap getName]]
  }
}

foreach tap $taps {
  if {![dict exists $members $tap]} {
    set net [output_net $tap]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
  }
}
set taps [lmap tap $taps { expr {[dict exists $members $tap] ? $tap : [continue]} }]
utl::info FLW 9213 "Clock trunk of [llength $trunk] buffers and [llength $taps] taps for [llength $sinks] sinks."

# Partition feeds. The slices in the north row are reached through the
# channel between the slices and the cache on their side. Each feed starts
# beside the root, so that its delay buffers stay away from the partition.
set insertion [dict create {*}$::env(CLOCK_PARTITION_INSERTION)]
set feeds {}
foreach {iterm net} $sram_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu - $::env(MACRO_ROWS_HALO_Y) - double($row_height) / $dbu}]
  set channel [expr {$x < $middle ? $west_channel : $east_channel}]
  if {$y < $south} {
    set corners [list [list $middle $south_y] [list $x $south_y]]
  } else {
    set corners [list [list $middle $south_y] [list $channel $south_y] [list $channel $channel_y] [list $x $channel_y]]
  }
  set start [clock_buffer $trunk_master [output_net $entry] $middle $south_y]
  set chain [concat $start [clock_chain [output_net $start] $corners $step]]
  set feed [clock_buffer $trunk_master [output_net [lindex $chain end]] $x $y]
  $iterm connect [output_net $feed]
  lappend feeds [list $iterm $feed $start \
    [dict get $insertion [[[$iterm getInst] getMaster] getName]]]
}

# leaves below the taps and the clock gates, and the register clock
set gated [lmap gate [dict keys $gate_taps] { [$gate findITerm GCLK] getNet }]
set leaf_nets [concat [lmap tap $taps { output_net $tap }] $gated [[$block findBTerm reg_clk] getNet]]

# The tree builder moves every clock gate that is not fixed to the middle
# of its registers, away from the tap placed for it here. So the gates are
# held while it runs.
set gates [dict keys $gate_taps]
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# The tree builder splits the list at spaces, and a Tcl list would brace
# the names with escaped brackets.
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets { $net getName }] " "] \
  -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CLOCK_TREE_BUFFER) -root_buf $::env(CLOCK_TREE_BUFFER)

foreach gate $gates {
  $gate setPlacementStatus PLACED
}

# Balance at the slow corner. Every tap and every partition register is
# brought to the latest of them. The shared part of the delay goes ahead of
# the root buffer, the rest ahead of each tap and at the start of each feed.
# The partition pins hang on their feeds meanwhile. cts.tcl puts a buffer of
# its own between feed and pin, so a feed is counted with the delay of one
# more buffer like its last.
set_propagated_clock [all_clocks]
set tap_pins [dict create]
dict for {tap iterms} $members {
  dict set tap_pins $tap [lmap iterm $iterms { pin_of $iterm }]
}
set register_taps [dict keys $tap_pins]
set gated_pins [dict create]
dict for {gate iterms} $gated_members {
  if {[llength $iterms]} {
    dict set gated_pins $gate [lmap iterm $iterms { pin_of $iterm }]
  }
}
proc balance_figures {} {
  global register_taps tap_pins feeds gated_pins gate_taps
  estimate_parasitics -placement
  set figures {}
  foreach tap $register_taps {
    lappend figures $tap [mean_arrival [dict get $tap_pins $tap]]
  }
  dict for {gate pins} $gated_pins {
    lappend figures [dict get $gate_taps $gate] [mean_arrival $pins]
  }
  foreach feed $feeds {
    lassign $feed iterm buffer start advance
    set own [expr {[mean_arrival [list [pin_of [$buffer findITerm Y]]]] - [mean_arrival [list [pin_of [$buffer findITerm A]]]]}]
    lappend figures $buffer [expr {[mean_arrival [list [pin_of $iterm]]] + $own + $advance}]
  }
  return $figures
}

set starts [dict create]
foreach feed $feeds {
  lassign $feed iterm buffer start
  dict set starts $buffer $start
}
set gate_taps_by_buffer [dict create]
dict for {gate buffer} $gate_taps {
  dict set gate_taps_by_buffer $buffer $gate
}
set figures [balance_figures]
set natural $figures
set target [tcl::mathfunc::max {*}[lmap {buffer arrival} $figures {
  expr {[dict exists $gate_taps_by_buffer $buffer] ? [continue] : $arrival}
}]]

# A gate whose registers come after the target takes its clock from the
# trunk a stage or two further up, the ray data gate of slice 0 among them.
# Its enable then has that much less time.
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  dict for {buffer gate} $gate_taps_by_buffer {
    if {![dict exists $figures $buffer] || [dict get $figures $buffer] <= $target} {
      continue
    }
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {[[$upstream getFirstOutput] getInst] eq $entry || ![string match clock_trunk_* [$upstream getName]]} {
      continue
    }
    $input disconnect
    $input connect $upstream
    incr moved
  }
  if {!$moved} {
    break
  }
  set figures [balance_figures]
}

# The shared delay ahead of the root reaches the gates too, so it is the
# least that any tap or gate still needs.
set shared [tcl::mathfunc::min {*}[lmap {buffer arrival} $figures {
  expr {[dict exists $starts $buffer] || $arrival > $target ? [continue] : $target - $arrival}
}]]
set step_delay $::env(CLOCK_DELAY_STEP)
set count [expr {int($shared / $step_delay)}]
if {$count > 0} {
  set first [dict get $figures [lindex $register_taps 0]]
  add_delay $root $count
  set figures [balance_figures]
  set step_delay [expr {([dict get $figures [lindex $register_taps 0]] - $first) / $count}]
}
utl::info FLW 9214 [format "Clock target %.1f ps at the slow corner, %d shared delay buffers of %.1f ps." \
  $target $count $step_delay]

# A few passes from below, since a buffer's delay depends on what it drives
# and a surplus cannot be taken back. The last pass rounds, and it also
# runs when an earlier pass adds nothing. Stopping there instead left the
# taps and gates 791 to 817 ps against a target of 817.1 ps.
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach {buffer arrival} $figures {
    set count [expr {int(($target - $arrival) / $step_delay + ($pass == 3 ? 0.5 : 0.0))}]
    if {$count > 0} {
      add_delay [expr {[dict exists $starts $buffer] ? [dict get $starts $buffer] : $buffer}] $count
      incr added $count
    }
  }
  if {$added} {
    set figures [balance_figures]
  } elseif {$pass < 2} {
    set pass 2
  }
}

# record of the balance, then the partition pins off the clock again
set report [open $::env(REPORTS_DIR)/clock_trunk.txt w]
puts $report [format "target %.1f ps at the slow corner" $target]
foreach tap $register_taps {
  lassign [$tap getLocation] x y
  puts $report [format "tap %-16s at %6.1f %6.1f um: %4d registers, mean %.1f ps before delay, %.1f ps after" \
    [$tap getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength [dict get $tap_pins $tap]] \
    [dict get $natural $tap] [dict get $figures $tap]]
}
foreach feed $feeds {
  lassign $feed iterm buffer start advance
  puts $report [format "feed %-15s to %-14s pin with its own buffer %.1f ps, with insertion %.1f ps before delay, %.1f ps after" \
    [$buffer getName] [[$iterm getInst] getName] [expr {[dict get $figures $buffer] - $advance}] \
    [dict get $natural $buffer] [dict get $figures $buffer]]
  $iterm disconnect
}
dict for {gate buffer} $gate_taps {
  if {![dict exists $natural $buffer]} {
    continue
  }
  puts $report [format "gate %-60s %4d registers, mean %.1f ps before delay, %.1f ps after" [$gate getName] \
    [llength [dict get $gated_pins $gate]] [dict get $natural $buffer] [dict get $figures $buffer]]
}
close $report
