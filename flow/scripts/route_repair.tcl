# Timing, slew and capacitance repair on the routed database, with the
# parasitics that the final report extracts, and a new detailed route. It
# reads the router's database (5_2_route_router.odb, which the route stage
# keeps) and writes 5_2_route.odb, which fill and GDS take from there.
#
# It runs in two sessions (ROUTE_REPAIR_STEP): extract writes the routed
# database's parasitics, and repair reads them. Extracted in the session
# that then routes, the node cache's first pass of the detailed route read
# 1,068,952 violations half way through (commit 12fd289), where the router
# had left none: the extraction leaves the routed wires in a form that the
# router does not take as they were.
#
# Repair before routing works on estimates: the node cache's routed sign-off
# run of the rebuild read hold -4.3 ps at FF and slew over the limit on 90
# pins where repair at global route had left none, and the slice's routed
# hold read -5.5 ps at FF on 2 endpoints. Every cell that existed before
# stays where it is unless repair resized it, and new and resized cells are
# legalized. The detailed route then starts afresh (see below).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS)/timing_summary.tcl
source $::env(SCRIPTS)/route_markers.tcl
load_design 5_2_route_router.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# The flow's cell list, which load_design does not apply: without it the
# cache's first repair here left 349 HB1xp67 delay cells in the layout, among
# them the long-wire repeater wire23978 with 370.5 ps of delay and 839.7 ps of
# slew, and setup read -255.5 ps after the repair against -36.6 ps before it.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

if {$::env(ROUTE_REPAIR_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/route_repair_before.spef
  exit
} elseif {$::env(ROUTE_REPAIR_STEP) ne "repair"} {
  utl::error FLW 9308 "ROUTE_REPAIR_STEP is $::env(ROUTE_REPAIR_STEP), not extract or repair."
}

set report [open $::env(REPORTS_DIR)/route_repair.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

# extracted parasitics, read once for each corner
proc read_parasitics {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}
read_parasitics route_repair_before
line "before repair, with extracted parasitics:"
foreach text [timing_summary] {
  line "  $text"
}
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
line "  slew limit misses: $slew_before, capacitance limit misses: $cap_before"

# connections, masters and places before repair
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}
set before [snapshot]

global_route -start_incremental

# SRAM clocks later where their inputs miss setup
if {[env_var_exists_and_non_empty ROUTE_REPAIR_SRAM_SETUP]} {
  source $::env(SCRIPTS)/sram_clock_retap.tcl
}

# slew and capacitance, then setup with the usual cells, then hold also
# with the level's delay cells. Pin swaps, cloning and buffer removal stay
# out, so that every edit is a new cell or a resized one.
# Slew and capacitance at their limits, without the level's placement
# margins. With the cache's 20% margins the hold build's repair here buffered
# 346 nets (433 buffers) where 28 pins missed the limit, and the detailed
# route of the 928 touched nets read 14,034 violations after its first pass.
repair_design -verbose
set options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose]
append_env_var options SETUP_SLACK_MARGIN -setup_margin 1
# Hold aims at 5 ps here, against the flow's 10 ps. With 10 ps the slice's
# repair put in 371 hold buffers where one endpoint missed hold by 1.7 ps,
# and the detailed route of their 739 nets stood at 2,073 violations after
# 75 minutes. Flat timing has read hold 4 to 6 ps worse than a block alone.
lappend options -hold_margin 5
repair_timing -setup {*}$options
if {[env_var_exists_and_non_empty CLOCK_HOLD_DELAY_CELLS]} {
  set delay_cells [get_lib_cells $::env(CLOCK_HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$options
  set_dont_use $delay_cells
} else {
  repair_timing -hold {*}$options
}

# Cells that kept their master are held while the new and resized ones are
# legalized.
set added {}
set resized {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before inst $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set removed 0
dict for {name entry} [dict get $before inst] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
line [format "cells added %d, resized %d, removed %d" [llength $added] [llength $resized] $removed]

# nets whose pins changed, and the nets of every cell that moved
set edited {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  if {![dict exists $before net $name] || [dict get $before net $name] ne [lsort $pins]} {
    dict set edited $name $net
  }
}
set moved 0
foreach inst [concat $added $resized] {
  if {[dict exists $before inst [$inst getName]]
      && [lindex [dict get $before inst [$inst getName]] 1] ne [$inst getLocation]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited [$net getName] $net
    }
  }
}
line [format "resized cells moved by legalization: %d; nets edited: %d" $moved [dict size $edited]]

# With the other nets' wires left in place, the router did not converge here.
# In the hold build's second repair of the slice, 25 edited nets went back to
# the router, whose first pass left 1,037 violations and its last, the 64th,
# 993: spacing of the clock tree's nets, under their double-spacing rule, to
# the supply rails on M1 and M2, at access points that the route stage had
# not used. The router also stopped twice on a scan input with no access
# point (DRT-1231) whose cell and neighbours were the route stage's. So
# when anything was edited, every net loses its wire and the router starts
# again from the guides, as in the route stage, with the edited nets'
# guides new.
if {[dict size $edited]} {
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
    utl::error FLW 9307 "Repair after routing left nets unrouted."
  }
  set markers [route_markers $drc_report]
  line "router markers after repair: $markers"
} else {
  global_route -end_incremental
  set markers 0
  line "nothing to repair: the router's wires stand"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# figures after repair, extracted once the database is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/route_repair_after.spef
read_parasitics route_repair_after
line "after repair, with extracted parasitics:"
foreach text [timing_summary] {
  line "  $text"
}
line "  slew limit misses: [sta::max_slew_violation_count], capacitance limit misses: [sta::max_capacitance_violation_count]"
close $report

# The database stays for inspection, but the stage fails on any marker.
if {$markers} {
  utl::error FLW 9309 "The detailed route after repair left $markers markers ($drc_report)."
}
