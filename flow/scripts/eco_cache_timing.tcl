# Timing ECO on the routed node cache: SRAM clocks delayed where their inputs
# miss setup, slew repair, setup repair by sizing alone and hold repair on
# the routed parasitics, then a detailed route of every net from the guides.
#
# The repair stage after routing buffers on its extracted parasitics, and a
# new buffer's nets have none until they are routed (EST-0027), so the
# buffers look better than they are: on the cache of the order build, bank
# 1's low SRAM address read -39.5 ps before that stage and -65.2 ps after
# it, although its clock came 39.4 ps later as intended (457.5 to 496.9 ps
# at SS), because the path gained repair buffers (wire26486, a BUFx2 on
# 31.5 fF). Here setup is repaired by sizing and threshold swaps only, whose
# nets keep their wires and parasitics, with ECO_SETUP_MARGIN for the new
# route.
#
# Routing only the edited nets did not work on this database. With the 45
# edited nets alone the router stopped in its first pass on scan-enable pins
# of cells that no edit touched (DRT-1231); with the scan-enable nets added
# it stopped in its third pass on a scan input (DRT-1231); and with every
# signal net routed afresh around the clock tree's kept wires it stayed at
# 772 markers from its fifteenth pass to its sixty-fourth, nearly all on
# scan-enable nets against the supply rails on M3. So every net loses its
# wire and the router starts from the guides, as in the route stage. Given
# the wires of a full route and one net without its wire, the router stopped
# on a scan-enable pin as well (DRT-1231), so a marker left after the full
# route is not mended by a second route of its nets. With the router's
# default order the full route left one marker from its 27th pass to its
# 64th (M3 spacing of a net to bank 0's tag SRAM); ECO_ROUTE_SEED sets
# another order of the nets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS)/timing_summary.tcl
source $::env(SCRIPTS)/route_markers.tcl

# routed database and the final report's parasitics
# These are the reads of the flow's load_design, which only takes files
# from RESULTS_DIR, and that is the ECO's own folder here.
set base $::env(ECO_BASE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# The committed constraints alone, as sign-off reads them: scan enable held
# low, and without the flow's margin on the bank bits, which keeps room for
# the late change and is no sign-off constraint.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/eco_timing.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

proc worst_slack {args} {
  set slack inf
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

line "before the ECO, with the final report's parasitics:"
foreach text [timing_summary] {
  line "  $text"
}
line "  slew limit misses: [sta::max_slew_violation_count], capacitance limit misses: [sta::max_capacitance_violation_count]"

# connections, masters and places before the edits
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

remove_fillers
set before [snapshot]
global_route -start_incremental

# SRAM clocks
# An SRAM whose inputs miss ECO_SRAM_SETUP gets buffers between the driver
# of its clock pin and that driver's input, at the driver's place, each
# counted at ECO_SRAM_STAGE at SS: as many as its need, its outputs' setup
# and its inputs' hold at FF (down to ECO_SRAM_HOLD) allow.
set retapped {}
foreach sram [$block getInsts] {
  if {![string match fakeram7_* [[$sram getMaster] getName]]} {
    continue
  }
  set name [$sram getName]
  set escaped [string map {[ \\[ ] \\]} $name]
  set clock_iterm [$sram findITerm clk]
  set clock_pin [get_pins $escaped/clk]
  set driver [[$clock_iterm getNet] getFirstOutput]
  set inputs [get_pins -filter "direction==input" $escaped/*]
  set setup_in [worst_slack -path_delay max -corner slow -to $inputs]
  if {$setup_in >= $::env(ECO_SRAM_SETUP)} {
    continue
  }
  set setup_out [worst_slack -path_delay max -corner slow -from $clock_pin]
  set hold_in [worst_slack -path_delay min -corner fast -to $inputs]
  set now [get_property $clock_pin arrival_max_rise]
  set share [expr {[get_property $clock_pin arrival_min_rise] / $now}]
  set need [expr {$::env(ECO_SRAM_SETUP) - $setup_in}]
  set most [expr {min($setup_out - $::env(ECO_SRAM_SETUP), ($hold_in - $::env(ECO_SRAM_HOLD)) / $share)}]
  set count [expr {min(int(ceil($need / $::env(ECO_SRAM_STAGE))), int($most / $::env(ECO_SRAM_STAGE)))}]
  set text [format "%s: clock %.1f ps, setup %.1f ps in, %.1f ps out, hold %.1f ps at FF" \
    $name $now $setup_in $setup_out $hold_in]
  if {$count < 1 || $driver eq "NULL"} {
    line "  $text, left"
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  lassign [$buffer getLocation] x y
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    set stage_name [$buffer getName]_eco_$stage
    set extra [odb::dbInst_create $block $master $stage_name]
    set output [odb::dbNet_create $block ${stage_name}_net]
    $output setSigType CLOCK
    [$extra findITerm A] connect $input
    [$extra findITerm Y] connect $output
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    set input $output
  }
  [$buffer findITerm A] connect $input
  lappend retapped $name
  line [format "  %s, %d buffers ahead of %s for %.1f ps needed" $text $count [$buffer getName] $need]
}

# slew and capacitance, then setup, then hold also with the level's delay
# cells; every edit is a new cell or a resized one
# Slew is repaired ECO_SLEW_MARGIN percent below its limit. The route of
# every net moves the answer registers' inputs by a few percent: at the limit
# itself it left answer[190] and answer[56] at 321.2 and 320.4 ps against
# 320 ps.
repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN)
set options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose]
lappend options -hold_margin 5
repair_timing -setup {*}$options -skip_buffering -setup_margin $::env(ECO_SETUP_MARGIN)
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
foreach inst [concat $added $resized] {
  lassign [$inst getLocation] x y
  line [format "  %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# nets whose pins changed, and the nets of every new or resized cell
set edited [dict create]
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
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited [$net getName] $net
    }
  }
}
set clock_edited [llength [lmap net [dict values $edited] {
  expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}
}]]
line [format "nets edited: %d, of them clock nets: %d" [dict size $edited] $clock_edited]

# routing
# Every net loses its wire and the router starts from the guides, the
# edited nets' guides new (see the top of this script).
set markers 0
if {[dict size $edited]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The slew buffers may leave a few gcells over capacity, which the detailed
  # router clears; the incremental route stopped on them otherwise (GRT-0232).
  global_route -end_incremental -allow_congestion
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments ECO_ROUTE_SEED -or_seed 1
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
    utl::error FLW 9331 "The ECO left nets unrouted."
  }
  set markers [route_markers $drc_report]
  line "router markers after the ECO: $markers"
} else {
  global_route -end_incremental
  file copy -force [file dirname $base]/reports/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  line "nothing edited: the routed wires and the router report stand"
}

# The database stays for inspection, but the stage fails on any marker.
if {$markers} {
  write_db $::env(RESULTS_DIR)/6_eco_failed.odb
  close $report
  utl::error FLW 9330 "The ECO's detailed route left $markers markers."
}

# A net named as an instance makes its SPEF nodes read as that instance's
# pins; such nets take a suffix, their wires stay.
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
foreach name $retapped {
  set escaped [string map {[ \\[ ] \\]} $name]
  set clock_pin [get_pins $escaped/clk]
  set inputs [get_pins -filter "direction==input" $escaped/*]
  line [format "  %s: clock %.1f ps, setup %.1f ps in, %.1f ps out, hold %.1f ps at FF" $name \
    [get_property $clock_pin arrival_max_rise] \
    [worst_slack -path_delay max -corner slow -to $inputs] \
    [worst_slack -path_delay max -corner slow -from $clock_pin] \
    [worst_slack -path_delay min -corner fast -to $inputs]]
}
foreach text [timing_summary] {
  line "  $text"
}
line "  slew limit misses: [sta::max_slew_violation_count], capacitance limit misses: [sta::max_capacitance_violation_count]"
close $report
