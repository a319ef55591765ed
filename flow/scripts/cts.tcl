# Clock tree of a level. The SRAM clock pins stay off the clock net while
# the tree is built and are then hung on a net of the register tree near
# them, so that they are clocked with the registers around them and not from
# a macro tree of their own. Timing is then repaired against the tree, with
# the port budgets counted from the registers' mean arrival.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS)/timing_summary.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set block [ord::get_db_block]

# The platform estimates clock wires with an M2 resistance (51 ohm/um). The
# tree runs on M4 to M6, so it is estimated with M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sram 0
  foreach pattern $::env(CLOCK_SRAM_MASTERS) {
    if {[string match $pattern [$master getName]]} {
      set sram 1
    }
  }
  if {!$sram} {
    continue
  }
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
    if {[get_property $lib_pin is_clock]} {
      set iterm [$inst findITerm [get_full_name $lib_pin]]
      lappend sram_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
utl::info FLW 9200 "[expr {[llength $sram_pins] / 2}] SRAM clock pins are off the clock net."

# tree
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty CLOCK_TRUNK_TCL]} {
  source $::env(CLOCK_TRUNK_TCL)
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CLOCK_TREE_BUFFER) -root_buf $::env(CLOCK_TREE_BUFFER)
}

# Leaves of the ungated register tree, with the places of their drivers.
# Nets into clock gates are left out, because the tree builder clocks the
# gates early, and so are the unconnected outputs of its dummy loads.
set leaves {}
set taps {}
set pending [lsort -unique [dict values $sram_pins]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {![string match ICG* $master]} {
      set sinks 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {$sinks} {
    lappend leaves $net {*}[lrange [$driver getAvgXY] 1 2]
  }
  lappend taps $net $driver {*}[lrange [$driver getAvgXY] 1 2]
}

# Far registers
# The tree builder can hang a register far from the buffer that drives it
# (u_step.depth_error 69.7 um from its leaf in the routed slice), and the
# long branch then breaks the clock slew limit at that register and its
# neighbours. With CLOCK_SINK_REACH set, a register further than that from
# its driver moves to the leaf whose driver is nearest to it.
if {[env_var_exists_and_non_empty CLOCK_SINK_REACH]} {
  set reach [expr {$::env(CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach {net leaf_x leaf_y} $leaves {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || [string match BUF* $master] || [string match ICG* $master]} {
        continue
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length <= $reach} {
        continue
      }
      set nearest $net
      set distance $length
      foreach {other other_x other_y} $leaves {
        set other_length [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other_length < $distance} {
          set nearest $other
          set distance $other_length
        }
      }
      if {$nearest eq $net} {
        utl::warn FLW 9210 [format "Register %s lies %.1f um from its clock driver, and no leaf is nearer." \
          [$inst getName] [expr {$length / double([$block getDbUnitsPerMicron])}]]
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      incr moved
      utl::info FLW 9211 [format "Register %s moves from %s (%.1f um) to %s (%.1f um)." [$inst getName] \
        [$net getName] [expr {$length / double([$block getDbUnitsPerMicron])}] [$nearest getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
  utl::info FLW 9212 "$moved registers moved to a nearer leaf."
}

# Each SRAM clock pin goes onto the nearest leaf. With CLOCK_SRAM_ADVANCE
# set, each gets a buffer of its own instead, fed from the net within
# CLOCK_SRAM_REACH whose arrival at the slow corner, plus the buffer's
# delay, is nearest to the registers' mean less the advance. A leaf next to
# an SRAM can be clocked 90 ps after the registers that write it, and the
# SRAM's 50 ps hold then took five buffers on each data pin, which crowded
# the routing beside the SRAM columns. The buffer keeps the SRAM's 25 fF
# clock pin off the leaf.
set dbu [$block getDbUnitsPerMicron]
proc nearest_leaf {x y} {
  upvar 1 leaves leaves
  set nearest ""
  set distance inf
  foreach {leaf leaf_x leaf_y} $leaves {
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set nearest $leaf
      set distance $length
    }
  }
  return [list $nearest $distance]
}

if {![env_var_exists_and_non_empty CLOCK_SRAM_ADVANCE]} {
  # Each SRAM takes its nearest leaf's depth, on a copy of that leaf's
  # buffer fed from the buffer's own input, so that its clock pins (25 fF
  # each, two on a regfile) stay off the registers' leaf. On the shared
  # leaves of the routed slice the registers saw up to 65.3 ps of clock
  # slew at the typical corner, against 60 ps (signoff run of the routed
  # slice). A leaf driven by anything but a buffer feeds a tree buffer.
  set copies [dict create]
  foreach {iterm net} $sram_pins {
    lassign [nearest_leaf {*}[lrange [$iterm getAvgXY] 1 2]] leaf distance
    set key [list [$iterm getInst] $leaf]
    if {![dict exists $copies $key]} {
      set driver_iterm [$leaf getFirstOutput]
      set driver [$driver_iterm getInst]
      set name sram_clock_leaf_[dict size $copies]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
      } else {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)] $name]
        [$copy findITerm A] connect $leaf
      }
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set x [expr {int(([lindex [$driver_iterm getAvgXY] 1] + $x) / 2)}]
      set y [expr {int(([lindex [$driver_iterm getAvgXY] 2] + $y) / 2)}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      dict set copies $key $copy_net
    }
    $iterm connect [dict get $copies $key]
    puts [format "SRAM clock pin %s/%s hangs on %s, a copy of the driver of %s, %.1f um from it." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [dict get $copies $key] [$leaf getName] \
      [expr {$distance / $dbu}]]
  }
} else {
  # arrivals of the register tree's nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [lmap pin [sta::all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    expr {[string is double -strict $value] ? $value : [continue]}
  }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(CLOCK_SRAM_ADVANCE)}]
  set choices {}
  foreach {net driver tap_x tap_y} $taps {
    set arrival [get_property [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend choices $net $tap_x $tap_y $arrival
    }
  }
  utl::info FLW 9204 [format "SRAM clock pins aim at %.1f ps at the slow corner, among %d nets." \
    $target [expr {[llength $choices] / 4}]]

  # a buffer for each SRAM, first on the nearest leaf to measure its delay
  set master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
  set buffered {}
  foreach {iterm net} $sram_pins {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set name sram_clock_buffer_[expr {[llength $buffered] / 2}]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex [nearest_leaf $x $y] 0]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffered $iterm $buffer
  }
  estimate_parasitics -placement

  # then onto the net whose arrival suits
  set reach [expr {$::env(CLOCK_SRAM_REACH) * $dbu}]
  foreach {iterm buffer} $buffered {
    set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set delay [expr {[get_property $sram_pin arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set chosen ""
    set error inf
    foreach {tap tap_x tap_y arrival} $choices {
      set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$length <= $reach && abs($arrival + $delay - $target) < $error} {
        set chosen $tap
        set distance $length
        set error [expr {abs($arrival + $delay - $target)}]
        set expected [expr {$arrival + $delay}]
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 9205 "No net of the register tree lies within reach of [[$iterm getInst] getName]."
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    puts [format "SRAM clock pin %s/%s: own buffer of %.1f ps on %s, %.1f um away, expected arrival %.1f ps." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $delay [$chosen getName] \
      [expr {$distance / $dbu}] $expected]
  }
}

# legal places for the tree
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# constraints against the built tree
set ::clock_tree_built 1
foreach file $::env(LEVEL_SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Both partitions are brought to one insertion delay, which the top
# balances its strips to. A shorter tree gets buffers on its clock pin's
# net, placed among that net's loads (the tree's root buffers). Placed at
# the pin, a buffer made the slice's tree faster (386.1 ps), since it
# drove the wire to the root buffers better than the pin's driver does.
if {[env_var_exists_and_non_empty CLOCK_INSERTION_TARGET]} {
  set target $::env(CLOCK_INSERTION_TARGET)
  set mean [mean_clock_arrival clk slow]
  utl::info FLW 9201 [format "Mean arrival %.1f ps against %.1f ps before root buffers." $mean $target]
  set loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] { lrange [$iterm getAvgXY] 1 2 }]
  set root_x [expr {[tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 0 }]] / [llength $loads] / double($dbu)}]
  set root_y [expr {[tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 1 }]] / [llength $loads] / double($dbu)}]
  set step 0.0
  while {$target - $mean > $step / 2} {
    insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -net [[[$block findBTerm clk] getNet] getName] \
      -buffer_name clock_delay -location [list $root_x $root_y]
    detailed_placement
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival clk slow] - $mean}]
    set mean [expr {$mean + $step}]
    utl::info FLW 9202 [format "Root buffer added, mean arrival %.1f ps against %.1f ps." $mean $target]
    if {$step <= 0} {
      utl::error FLW 9203 "A root buffer added no delay."
    }
  }
  global_connect
  estimate_parasitics -placement
}

# Registers on port paths clocked early
# The port budgets count from the registers' mean arrival, and the clocks
# check holds each register on a port path within 5% of the period of that
# mean. The tree builder does not balance gated branches against free
# ones: on the routed slice the intake's gated data clock reached its port
# register 78.8 ps before the mean. With CLOCK_PORT_EARLY_LIMIT set, each
# port register clocked more than that many ps before the mean at the slow
# corner takes delay buffers on its clock pin, one at a time, while the
# gap exceeds half the last buffer's delay (at most six). Late registers
# are reported only: a buffer cannot take delay away.
if {[env_var_exists_and_non_empty CLOCK_PORT_EARLY_LIMIT]} {
  set limit $::env(CLOCK_PORT_EARLY_LIMIT)
  set delay_cell $::env(CLOCK_PORT_DELAY_CELL)
  proc clock_pin_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk slow]]
  }
  proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
  }
  proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}]
  }
  # Registers reached from the data inputs through logic, and registers
  # that reach the outputs through logic, in the database's own netlist.
  # The ports of CLOCK_PORT_SKIP (clock, reset, scan) are left out.
  set port_registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set skip 0
    foreach pattern $::env(CLOCK_PORT_SKIP) {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {$skip || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f$net]} {
      continue
    }
    dict set seen f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] $inst
      } elseif {[is_logic $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b$net]} {
      continue
    }
    dict set seen b$net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] $inst
    } elseif {[is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  set mean [mean_clock_arrival clk slow]
  set late 0
  set early {}
  dict for {name inst} $port_registers {
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set now [clock_pin_arrival [get_pins $name/CLK]]
    if {$now > $mean + $limit} {
      incr late
      utl::warn FLW 9207 [format "Port register %s is clocked at %.1f ps, %.1f ps after the mean." \
        $name $now [expr {$now - $mean}]]
    } elseif {$mean - $now > $limit} {
      lappend early $name $inst $now
    }
  }
  # The first early register's first buffer gives the delay of one; each
  # register then takes as many as round its gap to the mean, at most six.
  set step 0.0
  set delayed {}
  foreach {name inst before} $early {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set count [expr {$step > 0 ? min(6, max(1, round(($mean - $before) / $step))) : 1}]
    for {set i 1} {$i <= $count} {incr i} {
      set buffer_name port_clock_delay_[expr {[llength $delayed] / 3}]_$i
      insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $delay_cell -location $location \
        -buffer_name $buffer_name -net_name $buffer_name
    }
    if {$step == 0.0} {
      estimate_parasitics -placement
      set step [expr {[clock_pin_arrival [get_pins $name/CLK]] - $before}]
      if {$step <= 0} {
        utl::error FLW 9209 "A clock delay buffer added no delay."
      }
      set more [expr {min(5, round(($mean - $before - $step) / $step))}]
      for {set i 2} {$i <= $more + 1} {incr i} {
        set buffer_name port_clock_delay_0_$i
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $delay_cell -location $location \
          -buffer_name $buffer_name -net_name $buffer_name
      }
      set count [expr {$more + 1}]
    }
    lappend delayed $name $before $count
  }
  estimate_parasitics -placement
  foreach {name before count} $delayed {
    utl::info FLW 9206 [format "Port register %s: %.1f ps against a mean of %.1f ps, %d delay buffers (%s) bring it to %.1f ps." \
      $name $before $mean $count $delay_cell [clock_pin_arrival [get_pins $name/CLK]]]
  }
  utl::info FLW 9208 [format "%d port registers, %d delayed (%.1f ps a buffer), %d late by more than %.0f ps." \
    [dict size $port_registers] [expr {[llength $delayed] / 3}] $step $late $limit]
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# insertion delay and skew at the slow corner (late) and the fast corner (early)
set sram_names [lmap {iterm net} $sram_pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
set sram_clock_pins [lmap name $sram_names { get_pins [string map {[ \\[ ] \\]} $name] }]
set register_pins [lmap pin [sta::all_registers -clock_pins] {
  expr {[get_full_name $pin] in $sram_names ? [continue] : $pin}
}]
set report [open $::env(REPORTS_DIR)/cts_clock.txt w]
foreach {label pins} [list registers $register_pins "SRAM clock pins" $sram_clock_pins] {
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set values [lmap pin $pins {
      set value [get_property $pin $property]
      expr {[string is double -strict $value] ? $value : [continue]}
    }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s, %s: %d pins, arrival min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
      $label $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $report $line
    puts $line
  }
}
foreach corner $::env(CORNERS) {
  set line [format "mean arrival at registers for port budgets, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
  puts $report $line
  puts $line
}
puts $report "before repair:"
foreach line [timing_summary] {
  puts $report "  $line"
  puts $line
}
close $report
report_clock_skew -setup >> $::env(REPORTS_DIR)/cts_clock.txt
report_clock_skew -hold >> $::env(REPORTS_DIR)/cts_clock.txt

# repair against the tree
# With CLOCK_HOLD_DELAY_CELLS set, setup is repaired first with the usual
# cells, and hold then also with those delay cells, which the flow bars
# elsewhere because they are slow.
if {[env_var_exists_and_non_empty CLOCK_HOLD_DELAY_CELLS]} {
  repair_timing_helper -setup
  set delay_cells [get_lib_cells $::env(CLOCK_HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
} else {
  repair_timing_helper
}
detailed_placement
global_connect
check_placement -verbose

set report [open $::env(REPORTS_DIR)/cts_clock.txt a]
puts $report "after repair:"
foreach line [timing_summary] {
  puts $report "  $line"
  puts $line
}
close $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/cts_worst_path.txt
report_checks -path_delay min -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/cts_worst_hold.txt

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
