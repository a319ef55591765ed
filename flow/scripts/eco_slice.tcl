# ECO on the routed slice: scan-enable split, scan-out port buffers, the
# port registers far from the mean clock arrival moved to a leaf nearer it
# or delayed towards it, and the SRAM clock pins on leaf drivers of their own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS)/timing_summary.tcl
source $::env(SCRIPTS)/route_markers.tcl

# routed database, both corners
# These are the reads of the flow's load_design, which only takes files
# from RESULTS_DIR, and that is the ECO's own folder here.
set base $::env(ECO_BASE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed parasitics and the committed constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
foreach file $::env(LEVEL_SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/eco_edits.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sta_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# clock arrival of a register pin at one corner, midway between early and
# late, as the port budgets count it
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc hold_slack {pin corner} {
  set path [find_timing_paths -path_delay min -to $pin -scenes $corner]
  return [get_property $path slack]
}

line "before the ECO, with the routed parasitics:"
foreach text [timing_summary] {
  line "  $text"
}

# Global routing follows every net edited from here on.
remove_fillers
global_route -start_incremental
set edited_nets {}
set new_insts {}
set moved_registers {}
set macro_clocks [dict create]

# scan enable
# A scan-enable net whose far loads see more than the target gets a second
# buffer among them, of the driver's own type, and those loads move onto it.
# The target lies 20 ps under the Liberty limit of 320 ps, because routing
# of the new net is not known yet.
set slew_target 300.0
set over {}
foreach pin [get_pins -hierarchical */SE] {
  if {[get_property $pin direction] eq "input" && [slew $pin] > $slew_target} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend over [$net getName] [sta::sta_to_db_pin $pin]
  }
}
set count 0
set scan_enable {}
dict for {name iterms} $over {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set margin [expr {2 * $dbu}]
  set x_low [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y_low [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set loads {}
  set worst 0.0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      lappend loads [sta_pin $iterm]
      set worst [expr {max($worst, [slew [sta_pin $iterm]])}]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
  }
  set x [expr {$x_sum / [llength $loads] / $dbu}]
  set y [expr {$y_sum / [llength $loads] / $dbu}]
  set cell [[[$driver getInst] getMaster] getName]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  incr count
  set buffer [insert_buffer -net $name -load_pins $loads -buffer_cell $cell \
    -location [list $x $y] -buffer_name eco_scan_enable_$count -net_name eco_scan_enable_$count]
  set inst [sta::sta_to_db_inst $buffer]
  set new_net [[$inst findITerm Y] getNet]
  lappend new_insts $inst
  lappend edited_nets $net $new_net
  dict set scan_enable $inst [lmap pin $loads { get_full_name $pin }]
  line [format "scan enable: %d of %d loads of %s (driver %s, %s) move to %s (%s) at (%.1f, %.1f) on %s;\
    %d of them were over %.0f ps, worst %.1f ps" \
    [llength $loads] $fanout $name [plain [[$driver getInst] getName]] $cell \
    [$inst getName] $cell $x $y [$new_net getName] [llength $iterms] $slew_target $worst]
}

# scan-out port buffers
# The chains are stitched after the flow buffers its ports, so some scan
# outputs hang on their last flop. Each gets a buffer next to its port, of
# the type that already drives another scan output.
set port_cell ""
set unbuffered {}
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  set master [[$driver getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    set port_cell [$master getName]
  } else {
    lappend unbuffered $port
  }
}
set core [$block getCoreArea]
foreach port $unbuffered {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
  set name eco_[regsub -all {\W} [get_full_name $port] _]
  set buffer [insert_buffer -load_pins $port -buffer_cell $port_cell \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  lappend new_insts $inst
  lappend edited_nets $net [[$inst findITerm Y] getNet]
  line [format "port buffer: %s was driven by %s (%s) on %s, now by %s (%s) at (%.1f, %.1f)" \
    [get_full_name $port] [plain [pin_name $driver]] [[[$driver getInst] getMaster] getName] [plain [$net getName]] \
    [$inst getName] $port_cell $x $y]
}

# port registers on an early or late branch
# The registers named here are those that the clocks check of the routed
# slice found clocked too far from the mean arrival at a port. Each moves
# to the nearest leaf of its own tree (below its clock gate, or below the
# clock port) whose registers are clocked within 20 ps of the mean, so that
# it keeps its clock gate. An early register without such a leaf within
# reach takes delay buffers on its clock pin instead; a late one stays
# where it is, with a line in the report, and the clocks check judges it
# again. write_data[243] sits on the gated data clock of the intake, whose
# leaves all arrive about 79 ps before the mean. depth_error read 382.3 ps
# at SS against a mean of 436.1 ps, 53.8 ps early against the 50 ps of the
# clocks check (signoff run of the hold build's slice, after this ECO).
#
# A register whose clock pin stands farther than far_limit from the driver
# of its clock net moves the same way, whatever its arrival: the wire to it
# sets its clock slew. The clocks check of the routed slice read 93.5 ps at
# the typical corner, against 60 ps, at u_step.depth_error, which the tree
# builder hung 69.7 um south of its leaf buffer on clknet_6_24__leaf_clk_regs
# (full signoff run of the third pass); no other register of that build
# stands more than 24 um from its clock driver.
set port_register_names {
  u_intake.write_data[243]$_DFF_P_
  u_step.depth_error$_SDFF_PN0_
}
set window 20.0
set reach [expr {30 * $dbu}]
set far_limit [expr {40 * $dbu}]
set mean [mean_clock_arrival clk slow]
set port_registers {}
foreach name $port_register_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 9300 "No register $name in the routed slice."
  }
  dict set port_registers $name [list $inst port]
}
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[$clock_iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$clock_iterm getAvgXY] found x y
  set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$length > $far_limit && ![dict exists $port_registers [$inst getName]]} {
    dict set port_registers [$inst getName] [list $inst far]
    line [format "far register: %s stands %.1f um from %s, the driver of its clock net %s" \
      [plain [$inst getName]] [expr {$length / double($dbu)}] [plain [[$driver getInst] getName]] \
      [[$clock_iterm getNet] getName]]
  }
}
set moved 0
set count 0
dict for {name entry} $port_registers {
  lassign $entry register kind
  set clock_iterm [$register findITerm CLK]
  if {[$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set clock_pin [sta_pin $clock_iterm]
  incr count
  set old_net [$clock_iterm getNet]
  set before {}
  foreach corner $::env(CORNERS) {
    dict set before $corner [arrival $clock_pin $corner]
  }
  # A register already within the window of the mean stays as it is (the
  # clock tree stage delays early port registers from commit e3e280e).
  if {$kind eq "port" && abs([dict get $before slow] - $mean) <= $window} {
    line [format "port register: %s on %s, %.1f ps at the slow corner against a mean of %.1f ps, is within\
      %.0f ps of the mean; it stays" [plain $name] [$old_net getName] [dict get $before slow] $mean $window]
    continue
  }

  # the tree below its clock gate, or below the clock port
  set root $old_net
  set driver [$root getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
    set driver [$root getFirstOutput]
  }
  lassign [$clock_iterm getAvgXY] found register_x register_y
  set pending [list $root]
  set choice ""
  set distance inf
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && $inst ne $register} {
        set sink $iterm
      }
    }
    if {$sink eq "" || $net eq $old_net} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set length [expr {abs($x - $register_x) + abs($y - $register_y)}]
    set leaf_arrival [arrival [sta_pin $sink] slow]
    if {abs($leaf_arrival - $mean) <= $window && $length <= $reach && $length < $distance} {
      set choice $net
      set distance $length
      set choice_sink [sta_pin $sink]
    }
  }
  if {$choice eq "" && ($kind eq "far" || [dict get $before slow] >= $mean - $window)} {
    line [format "port register: %s on %s, %.1f ps at the slow corner against a mean of %.1f ps, has no leaf\
      of %s within %.0f ps of the mean and %.0f um; it stays" \
      [plain $name] [$old_net getName] [dict get $before slow] $mean [$root getName] $window \
      [expr {$reach / double($dbu)}]]
    continue
  }
  set shift {}
  if {$choice eq ""} {
    # An early register without such a leaf takes delay buffers on its own
    # clock pin, one at a time, while the gap to the mean exceeds half the
    # last buffer's delay. The hold slack read below already counts them.
    set delay_cell BUFx2_ASAP7_75t_R
    lassign [$clock_iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set delays 0
    set step [expr {2 * $window}]
    set now [dict get $before slow]
    while {$mean - $now > $step / 2 && $delays < 6} {
      incr delays
      set buffer_name eco_clock_delay_${count}_$delays
      set buffer [insert_buffer -load_pins $clock_pin -buffer_cell $delay_cell -location $location \
        -buffer_name $buffer_name -net_name $buffer_name]
      set inst [sta::sta_to_db_inst $buffer]
      lappend new_insts $inst
      lappend edited_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      set clock_pin [sta_pin $clock_iterm]
      set step [expr {[arrival $clock_pin slow] - $now}]
      set now [arrival $clock_pin slow]
    }
    foreach corner $::env(CORNERS) {
      dict set shift $corner 0.0
    }
    line [format "port register: %s on %s, %.1f ps at the slow corner against a mean of %.1f ps, has no leaf\
      of %s within %.0f ps of the mean and %.0f um; %d delay buffers (%s) on its clock pin bring it to %.1f ps" \
      [plain $name] [$old_net getName] [dict get $before slow] $mean [$root getName] $window \
      [expr {$reach / double($dbu)}] $delays $delay_cell $now]
  } else {
    foreach corner $::env(CORNERS) {
      dict set shift $corner [expr {[arrival $choice_sink $corner] - [dict get $before $corner]}]
    }
    line [format "port register: %s on %s, %.1f ps at the slow corner against a mean of %.1f ps, moves to %s\
      (%.1f um from its driver), whose registers are at %.1f ps" \
      [plain $name] [$old_net getName] [dict get $before slow] $mean [$choice getName] \
      [expr {$distance / double($dbu)}] [arrival $choice_sink slow]]
  }

  # A later clock takes hold slack from the register's own inputs. Where
  # the routed slack less the shift still to come would fall under the
  # flow's hold margin, a delay buffer goes on the input.
  set hold_cell BUFx2_ASAP7_75t_R
  foreach pin_name {D SI} {
    if {[$register findITerm $pin_name] eq "NULL"} {
      continue
    }
    set pin [sta_pin [$register findITerm $pin_name]]
    set least inf
    foreach corner $::env(CORNERS) {
      set least [expr {min($least, [hold_slack $pin $corner] - [dict get $shift $corner])}]
    }
    if {$least >= $::env(HOLD_SLACK_MARGIN)} {
      line [format "  %s keeps %.1f ps of hold after the shift" [get_full_name $pin] $least]
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lassign [[$register findITerm $pin_name] getAvgXY] found x y
    set buffer_name eco_hold_${count}_[string tolower $pin_name]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $hold_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name $buffer_name]
    set inst [sta::sta_to_db_inst $buffer]
    lappend new_insts $inst
    lappend edited_nets $net [[$inst findITerm Y] getNet]
    line [format "  %s would keep %.1f ps of hold after the shift, so %s (%s) goes ahead of it" \
      [get_full_name $pin] $least [$inst getName] $hold_cell]
  }
  if {$choice ne ""} {
    $clock_iterm disconnect
    $clock_iterm connect $choice
    lappend edited_nets $old_net $choice
  }
  lappend moved_registers $register
  incr moved
}
line [format "port and far registers: %d taken, %d moved" $count $moved]

# SRAM clock pins on a leaf driver of their own
# The macros' clock pins hang on leaves of the register tree. Each pin
# loads 25 fF, and a regfile has two, so the registers on three such
# leaves saw 60.6 to 65.3 ps of clock slew at the typical corner against
# the 60 ps of the clocks check (signoff run of the routed slice). Each
# macro on a leaf shared with registers gets a copy of that leaf's buffer,
# driven from the leaf buffer's own input net and placed beside it, and
# its clock pins move onto the copy's output: the macro's clock keeps its
# depth in the tree, and the registers' leaf loses the macro's load.
set macro_leaves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shared [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
        dict lappend shared $net $iterm
        break
      }
    }
  }
  dict for {net iterms} $shared {
    set leaf [[$net getFirstOutput] getInst]
    set before [lmap iterm $iterms { slew [sta_pin $iterm] }]
    set name eco_clock_[regsub -all {\W} [plain [$inst getName]] _]
    if {[dict size $shared] > 1} {
      append name _[incr macro_leaves]
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    set copy_net [odb::dbNet_create $block $name]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$leaf getLocation]
    $copy setPlacementStatus PLACED
    lappend new_insts $copy
    lappend edited_nets $net $copy_net [[$leaf findITerm A] getNet]
    dict set macro_clocks $copy [list $net $iterms]
    line [format "SRAM clock: %s of %s left %s (%s, %d loads), now on %s (%s) on %s;\
      slow-corner slew at the pins %s ps" \
      [join [lmap iterm $iterms { [$iterm getMTerm] getName }] " and "] [plain [$inst getName]] \
      [$net getName] [$leaf getName] [expr {[llength [$net getITerms]] - 1 + [llength $iterms]}] \
      [$copy getName] [[$leaf getMaster] getName] [$copy_net getName] \
      [join [lmap value $before { format %.1f $value }] " and "]]
  }
}

# setup by threshold swap
# On by default; ECO_SETUP_SWAP = 0 leaves it out. On the routed slice the
# swapped cells' wires no longer reached their pins at sign-off when the
# swap alone was made (ECO of the third pass): LVS read 11 nets open at the
# four swapped cells (input541/A on M1 does not reach node_rsp_status[1],
# and 10 more) and extraction left those nets without parasitics, although
# the RVT and LVT views draw the same pins (compared for INVx1). The cause
# was not read further; a likely one is that swapMaster renews the
# instance's pins while the routed wires keep their ties to the old ones.
# Every net of a swapped cell is therefore routed again with the edited
# nets below.
if {![env_var_equals ECO_SETUP_SWAP 0]} {
  # A cell on a path short of the setup target at the slow corner changes
  # from its RVT to its LVT twin, which has the same outline and pins, so no
  # wire changes. Each round takes the worst path that still has an RVT cell
  # and swaps all of them; it ends when no path is short of the target or
  # none has an RVT cell left. The target keeps 10 ps over sign-off's bar,
  # since sign-off extracts the layout afresh (the slice's routed setup at SS
  # read -1.8 ps with the flow's extraction on one path, an input port to the
  # ray SRAM's address).
  # A slice routed with setup met is left alone: every swap costs a route
  # of the swapped cells' nets, which the router takes over the whole die.
  set setup_target 10.0
  set hold_room 40.0
  set swapped_cells {}
  set hold_before {}
  foreach corner $::env(CORNERS) {
    dict set hold_before $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set rounds [expr {$setup_before < 0 ? 40 : 0}]
  if {!$rounds} {
    line [format "setup swaps: none, setup at the slow corner %.1f ps is met" $setup_before]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # The paths are read into names first: a timing query made while a path
    # is held invalidates it.
    set short {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
                    -slack_max [expr {$setup_target - 0.001}]] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
          lappend pins [get_full_name $pin]
        }
      }
      lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins
    }
    set chosen {}
    foreach {endpoint slack pins} $short {
      foreach name $pins {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_R$} $master -> stem]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_L]
        if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
          continue
        }
        # A faster cell takes hold slack from every path through it: only a
        # cell whose output keeps the hold margin's worth of slack plus the
        # swap's gain at every corner is taken.
        if {[get_property $pin slack_min] < $hold_room} {
          continue
        }
        lappend chosen $inst $twin
      }
      if {[llength $chosen]} {
        break
      }
    }
    if {![llength $chosen]} {
      break
    }
    set names {}
    foreach {inst twin} $chosen {
      lappend names "[plain [$inst getName]] ([[$inst getMaster] getName])"
      $inst swapMaster $twin
      lappend swapped_cells $inst
    }
    line [format "setup swap %d: %s at %.1f ps; to LVT: %s" $round $endpoint $slack [join $names ", "]]
  }
  # Each swapped cell's output is read again; one left under the flow's hold
  # margin goes back to RVT.
  set reverted {}
  foreach inst $swapped_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
      regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> stem
      $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
      lappend reverted $inst
      line [format "  %s back to RVT: %.1f ps of hold at its output" [plain [$inst getName]] [get_property $pin slack_min]]
    }
  }
  # a cell swapped back has been swapped twice, so its nets count too
  foreach inst $swapped_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend edited_nets $net
      }
    }
  }
  set swapped_cells [lmap inst $swapped_cells { expr {$inst in $reverted ? [continue] : $inst} }]
  set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  line [format "setup swaps: %d cells to LVT; setup at the slow corner %.1f ps against a target of %.1f ps" \
    [llength $swapped_cells] $setup_after $setup_target]
  foreach corner $::env(CORNERS) {
    line [format "  hold at %s: %.1f ps before the swaps, %.1f ps after" $corner [dict get $hold_before $corner] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
} else {
  line "setup swaps: not run (ECO_SETUP_SWAP = 0)"
}

# scan-enable nets routed afresh
# The router's passes go over the whole die, and in three runs of this ECO
# it stopped on a scan-enable pin that no edit touched (DRT-1231, a pin
# without access point), in the last run twice, each time after one or two
# passes of about 40 minutes at eight threads. With ECO_SCAN_ENABLE_AFRESH
# set, every net that feeds a scan-enable pin loses its wire and is routed
# afresh with the edited nets; that cost a first pass of 9,909 violations
# against 1,094 (second pass of the slice's sign-off work), so by default
# only the retry below handles such pins.
if {[llength $edited_nets] && [env_var_exists_and_non_empty ECO_SCAN_ENABLE_AFRESH]} {
  set scan_enable_nets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend scan_enable_nets [$iterm getNet]
    }
  }
  set scan_enable_nets [lsort -unique $scan_enable_nets]
  lappend edited_nets {*}$scan_enable_nets
  line [format "scan-enable nets routed afresh: %d" [llength $scan_enable_nets]]
}

# With nothing edited, the routed database stands as it is: no placement,
# no routing, and the fill that was taken out goes back.
set edited [llength $edited_nets]
line [format "edited nets: %d, new cells: %d" $edited [llength $new_insts]]

if {$edited} {
  # legal places for the new cells only
  # The others are locked, so that nothing routed moves.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    line [format "placed: %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # routing
  # Every net loses its wire and the router starts from the guides, the
  # edited nets' guides new. Given only the edited nets, the router stopped
  # on scan pins without access point (DRT-1231) in this ECO's runs of the
  # third pass, and in the repair stage after routing of the hold build it
  # left 993 markers after 64 passes (see route_repair.tcl).
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$arguments
  if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
    repair_antennas
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$arguments
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  }
  if {![design_is_routed]} {
    utl::error FLW 9301 "The ECO left nets unrouted."
  }
  set markers [route_markers $drc_report]
  if {$markers} {
    utl::error FLW 9304 "The detailed route of the ECO left $markers markers ($drc_report)."
  }
} else {
  global_route -end_incremental
  # The wires are the routed slice's, so its router report stands for them.
  file copy -force [file dirname $base]/reports/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  line "no edit needs routing: the wires and the router report are the routed slice's"
}

# A net named as an instance makes its SPEF nodes read as that instance's
# pins (STA-1652: 161 warnings for the four scan_out_buffer nets of the
# routed slice, whose stitching gave buffer and net one name). Such nets
# take a suffix; their wires stay.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set old_name [$net getName]
    $net rename ${old_name}_net
    line "net renamed: $old_name to [$net getName]"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# figures after the ECO, with the extraction of the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
line "after the ECO, with extracted parasitics:"
dict for {inst pins} $scan_enable {
  set worst 0.0
  foreach name $pins {
    set worst [expr {max($worst, [slew [get_pins $name]])}]
  }
  line [format "  %s: worst load transition %.1f ps over %d loads" [$inst getName] $worst [llength $pins]]
}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */SE] {
  if {[get_property $pin direction] eq "input" && [slew $pin] > $worst} {
    set worst [slew $pin]
    set worst_pin [get_full_name $pin]
  }
}
line [format "  worst scan-enable transition: %.1f ps at %s" $worst $worst_pin]
dict for {copy entry} $macro_clocks {
  lassign $entry net iterms
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [slew [sta_pin $iterm]] > $worst} {
      set worst [slew [sta_pin $iterm]]
      set worst_pin [plain [pin_name $iterm]]
    }
  }
  line [format "  %s: slow-corner clock slew %s ps at the macro's pins; worst left on %s: %.1f ps at %s" \
    [$copy getName] [join [lmap iterm $iterms { format %.1f [slew [sta_pin $iterm]] }] " and "] \
    [$net getName] $worst $worst_pin]
}
set mean [mean_clock_arrival clk slow]
foreach register $moved_registers {
  set clock_pin [sta_pin [$register findITerm CLK]]
  line [format "  %s at %.1f ps at the slow corner against a mean of %.1f ps (%.1f ps from it)" \
    [get_full_name $clock_pin] [arrival $clock_pin slow] $mean [expr {[arrival $clock_pin slow] - $mean}]]
  foreach pin_name {D SI} {
    if {[$register findITerm $pin_name] eq "NULL"} {
      continue
    }
    set pin [sta_pin [$register findITerm $pin_name]]
    line [format "  hold at %s: %.1f ps (slow), %.1f ps (fast)" [get_full_name $pin] \
      [hold_slack $pin slow] [hold_slack $pin fast]]
  }
}
foreach text [timing_summary] {
  line "  $text"
}
close $report
