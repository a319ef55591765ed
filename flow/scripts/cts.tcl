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
  foreach {iterm net} $sram_pins {
    lassign [nearest_leaf {*}[lrange [$iterm getAvgXY] 1 2]] leaf distance
    $iterm connect $leaf
    puts [format "SRAM clock pin %s/%s hangs on %s, %.1f um from its driver." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] [expr {$distance / $dbu}]]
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
# balances its strips to. A shorter tree gets buffers at its root.
if {[env_var_exists_and_non_empty CLOCK_INSERTION_TARGET]} {
  set target $::env(CLOCK_INSERTION_TARGET)
  set mean [mean_clock_arrival clk slow]
  set step 0.0
  while {$target - $mean > $step / 2} {
    set root [[$block findBTerm clk] getNet]
    insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -net [$root getName] -buffer_name clock_delay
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
