# ECO on the routed node cache: bank = line[1:0] ^ line[3:2]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS)/timing_summary.tcl
source $::env(SCRIPTS)/route_markers.tcl

# routed database, both corners
set base $::env(ECO_BASE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Only the committed constraints are read. The flow's margin on the bank
# bits was kept for this change, so it has served its purpose here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc bus_bit {bus bit} {
  return [format {%s[%d]} $bus $bit]
}

line "before the ECO, with the routed parasitics:"
foreach text [timing_summary] {
  line "  $text"
}

# bank selection in the frozen netlist
# rtu_bank_select is pure wiring before the change, and its buffers are
# gone from the routed database, so the bank loads share each net with the
# line's own loads there. The synthesized netlist still has the bank's own
# nets: each instance's line port names its bus and lowest bit, and its
# bank port the two nets that the queue or the fill reads. Cells keep their
# names from synthesis to the routed database.
set synth_path $base/1_2_yosys.v
set synth [open $synth_path]
set in_top 0
set inst ""
set selects [dict create]
set loads_of [dict create]
set buffer_output [dict create]
while {[gets $synth text] >= 0} {
  if {[regexp {^module rtu_node_cache\s*\(} $text]} {
    set in_top 1
  } elseif {!$in_top} {
    continue
  } elseif {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s*\($} $text -> cell name]} {
    set inst [plain [string trim $name]]
    set cell [plain $cell]
  } elseif {$inst ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $text -> pin connection]} {
    if {[string match rtu_bank_select* $cell]} {
      set connection [string trim $connection]
      if {$pin eq "line" && [regexp {^(\w+)\[(\d+):(\d+)\]$} $connection -> bus high low]} {
        dict set selects $inst line [list $bus $low]
      } elseif {$pin eq "line" && [regexp {^\w+$} $connection]} {
        dict set selects $inst line [list $connection 0]
      } elseif {$pin eq "bank"} {
        set nets [lmap net [split [string trim $connection "{} "] ,] { plain [string trim $net] }]
        dict set selects $inst bank [lreverse $nets]
      }
    } elseif {$pin eq "Y" && [string match BUF* $cell]} {
      dict set buffer_output $inst [plain [string trim $connection]]
    } else {
      dict lappend loads_of [plain [string trim $connection]] $inst
    }
  }
}
close $synth
if {[dict size $selects] != 5} {
  utl::error FLW 9400 "Found [dict size $selects] instances of rtu_bank_select in $synth_path, not 5."
}

# cells of the frozen netlist on a net, through its buffers
proc synth_loads {net} {
  set cells {}
  if {![dict exists $::loads_of $net]} {
    return $cells
  }
  foreach inst [dict get $::loads_of $net] {
    if {[dict exists $::buffer_output $inst]} {
      lappend cells {*}[synth_loads [dict get $::buffer_output $inst]]
    } else {
      lappend cells $inst
    }
  }
  return $cells
}

# Global routing follows every net edited from here on.
remove_fillers
global_route -start_incremental
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Hold repair put delay cells (HB) on these nets as well as buffers.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Loads below a net, through buffers, as a list of the bank pins to move and
# a count of the line's own loads. A buffer that feeds bank loads alone moves
# as a whole; one that feeds both keeps its place, and its bank loads move.
proc sort_loads {net} {
  set bank {}
  set line 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[is_buffer $inst]} {
      lassign [sort_loads [[$inst findITerm Y] getNet]] below count
      if {$count == 0 && [llength $below]} {
        lappend bank $iterm
      } else {
        lappend ::split_pins {*}$below
        incr line $count
      }
    } elseif {[dict exists $::bank_cells $name]} {
      lappend bank $iterm
    } elseif {[dict exists $::line_cells $name]} {
      incr line
    } else {
      utl::error FLW 9401 "Load $name/[[$iterm getMTerm] getName] of [$net getName] is on neither the bank\
        nor the line in the frozen netlist."
    }
  }
  return [list $bank $line]
}

# the net that carries a line bit into the partition, after its input buffer
proc line_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 9402 "No port $port."
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the net below a line net, through buffers, whose driver stands nearest
# to a place
proc nearest_net {net x y} {
  set best $net
  set best_distance inf
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $best
}

# The XOR is the LVT cell, as synthesis of the patched RTL maps it, since
# the bank paths are short of setup after the change. A spare is swapped to it.
set xor_master [[ord::get_db] findMaster XOR2x1_ASAP7_75t_L]
set spare_reach [expr {[env_var_exists_and_non_empty ECO_SPARE_REACH] ? $::env(ECO_SPARE_REACH) : 30.0}]
set edited_nets {}
set new_insts {}
set spares_taken {}
set xor_cells {}
set index 0
foreach name {g_slice[0].u_bank_select g_slice[1].u_bank_select g_slice[2].u_bank_select
              g_slice[3].u_bank_select u_fill_bank_select} {
  if {![dict exists $selects $name bank] || ![dict exists $selects $name line]} {
    utl::error FLW 9403 "No line or bank connection of $name in $synth_path."
  }
  lassign [dict get $selects $name line] bus low
  set bank_nets [dict get $selects $name bank]
  for {set bit 0} {$bit < 2} {incr bit} {
    set ::bank_cells [dict create]
    foreach inst [synth_loads [lindex $bank_nets $bit]] {
      dict set ::bank_cells $inst 1
    }
    set ::line_cells [dict create]
    foreach inst [synth_loads [bus_bit $bus [expr {$low + $bit}]]] {
      dict set ::line_cells $inst 1
    }
    set line_low [line_net [bus_bit $bus [expr {$low + $bit}]]]
    set line_high [line_net [bus_bit $bus [expr {$low + $bit + 2}]]]
    set ::split_pins {}
    lassign [sort_loads $line_low] top_pins line_count
    set moves [concat $top_pins $::split_pins]
    if {![llength $moves]} {
      utl::error FLW 9404 "No bank load of $name bank\[$bit\] below [$line_low getName]."
    }

    # The bank pins are taken in groups by the net they hang on, and each
    # group gets its own XOR on that net, so that its path keeps the hold
    # delay cells above it. One XOR on the input buffer's net for all of
    # them left hold at -106 ps at FF (first trial on the routed cache).
    set groups [dict create]
    foreach iterm $moves {
      dict lappend groups [$iterm getNet] $iterm
    }
    set part 0
    dict for {low_net pins} $groups {
      set suffix [expr {$part ? "_$part" : ""}]
      set xs {}
      set ys {}
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

      # The other input takes the net of the line bit two up whose driver
      # stands nearest, so that the new wire stays short. From the input
      # buffer's net, a weak hold cell at the pins drove 68 um of wire and
      # cost 216 ps at SS (first trial).
      set high_net [nearest_net $line_high $x $y]

      # The group's nearest free spare XOR2 is taken where it stands, unless
      # it stands farther than spare_reach from the middle of the pins.
      # There, and where the group has no spare left, a new cell goes to
      # that middle.
      set spare NULL
      set distance inf
      foreach candidate [$block getInsts] {
        if {![string match spare_bank${index}_xor2_* [$candidate getName]] || $candidate in $spares_taken} {
          continue
        }
        lassign [$candidate getLocation] spare_x spare_y
        set length [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]
        if {$length < $distance} {
          set spare $candidate
          set distance $length
        }
      }
      if {$spare ne "NULL"} {
        if {$distance > $spare_reach} {
          line [format "%s stands %.1f um from the loads of %s bank\[%d\], more than %.0f um; a new cell is placed" \
            [$spare getName] $distance $name $bit $spare_reach]
          set spare NULL
        }
      }
      if {$spare ne "NULL"} {
        $spare setDoNotTouch 0
        set tie_net [[$spare findITerm A] getNet]
        if {$tie_net ne "NULL"} {
          $tie_net setDoNotTouch 0
          lappend edited_nets $tie_net
        }
        [$spare findITerm A] disconnect
        [$spare findITerm B] disconnect
        $spare swapMaster $xor_master
        set gate $spare
        lappend spares_taken $spare
      } else {
        set gate [odb::dbInst_create $block $xor_master eco_bank${index}_xor2_$bit$suffix]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend new_insts $gate
      }
      set bank_net [odb::dbNet_create $block eco_bank${index}_$bit$suffix]
      [$gate findITerm A] connect $low_net
      [$gate findITerm B] connect $high_net
      [$gate findITerm Y] connect $bank_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $bank_net
      }
      lappend edited_nets $low_net $high_net $bank_net
      lappend xor_cells $gate
      line [format "%s bank\[%d\]: %s (%s) = %s ^ %s on %s; %d bank pins moved (%s)" \
        $name $bit [$gate getName] [expr {$spare ne "NULL" ? "spare" : "new"}] [$low_net getName] [$high_net getName] \
        [$bank_net getName] [llength $pins] [join [lmap iterm $pins { plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] " "]]
      incr part
    }
    line [format "%s bank\[%d\]: %d line loads stay on [$line_low getName] and below" $name $bit $line_count]
  }
  incr index
}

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
global_connect
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  line [format "placed: %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# change count against the routed database, fill aside
set counts [dict create added 0 removed 0 resized 0 moved 0]
set after_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after_cells $name 1
  if {![dict exists $before_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name entry} $before_cells {
  if {![dict exists $after_cells $name]} {
    dict incr counts removed
  }
}

# global routing of the edited nets
set edited_nets [lsort -unique $edited_nets]
foreach net $edited_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

line [format "changes: cells added %d, removed %d, resized %d, moved %d; nets edited %d" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [llength $edited_nets]]
line "spares taken: [join [lmap inst $spares_taken { $inst getName }] " "]"
line "nets edited: [join [lmap net $edited_nets { plain [$net getName] }] " "]"

# With ECO_DETAILED_ROUTE = 0 the stage ends here, with the edited and
# globally routed database, so that the edits can be checked without the
# detailed router's 25 GB. Timing is not read at this point, because
# estimate_parasitics -global_routing after the incremental route stopped
# OpenROAD with a segmentation fault on this database.
if {[env_var_equals ECO_DETAILED_ROUTE 0]} {
  write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  line "stopped after global routing (ECO_DETAILED_ROUTE = 0)"
  close $report
  exit
}

# Every net loses its wire and the router starts from the guides, the edited
# nets' guides new. Given only the edited nets, the router stopped on pins
# without access point (DRT-1231) on nets that were not edited, and in the
# repair stage after routing of the hold build it left 993 markers after 64
# passes (see route_repair.tcl).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
  utl::error FLW 9407 "The ECO left nets unrouted."
}
set markers [route_markers $drc_report]
line "router markers after the ECO: $markers"
if {$markers} {
  utl::error FLW 9408 "The detailed route of the ECO left $markers markers ($drc_report)."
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
foreach gate $xor_cells {
  set pin [get_pins [$gate getName]/Y]
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -through $pin -path_delay max -scenes $corner] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -scenes $corner] 0]
    line [format "  through %s/Y at %s: setup %.1f ps, hold %.1f ps" [$gate getName] $corner \
      [get_property $path slack] [get_property $hold slack]]
  }
}
foreach text [timing_summary] {
  line "  $text"
}
close $report
