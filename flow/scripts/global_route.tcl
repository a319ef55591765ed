# Global route for levels whose overflow is left to the detailed router,
# in two sessions (GRT_SESSION):
#   repair: route, repair on the global route's parasitics, legalize, and
#           write 5_1_grt_repaired.odb
#   route:  route that database afresh, and write the guides, 5_1_grt.odb
#           and the timing on the new route's parasitics
# The stock stage routes again after each repair within one session, and
# every call of global_route resets -allow_congestion, so those routes
# either stopped on the overflow (GRT-0116) or, given the flag, left no
# routes for the parasitics (EST-0005). A fresh session routes every net
# once, as the first route did.

source $::env(SCRIPTS_DIR)/load.tcl
set session $::env(GRT_SESSION)
if {$session eq "repair"} {
  load_design 4_cts.odb 4_cts.sdc
} elseif {$session eq "route"} {
  load_design 5_1_grt_repaired.odb 4_cts.sdc
} else {
  utl::error FLW 9320 "GRT_SESSION is $session, not repair or route."
}
source_step_tcl PRE GLOBAL_ROUTE

# route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$session.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

if {$session eq "repair"} {
  source $::env(SCRIPTS)/timing_summary.tcl
  puts "before repair, on the global route's parasitics:"
  foreach text [timing_summary] {
    puts "  $text"
  }
  # as in the clock-tree stage: setup with the usual cells, then hold also
  # with the level's delay cells, where it names them
  log_cmd repair_design_helper
  if {[env_var_exists_and_non_empty CLOCK_HOLD_DELAY_CELLS]} {
    repair_timing_helper -setup
    set delay_cells [get_lib_cells $::env(CLOCK_HOLD_DELAY_CELLS)]
    unset_dont_use $delay_cells
    repair_timing_helper -hold
    set_dont_use $delay_cells
  } else {
    repair_timing_helper
  }
  puts "after repair, on the global route's parasitics of the repaired nets:"
  foreach text [timing_summary] {
    puts "  $text"
  }
  detailed_placement
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
} else {
  write_guides $::env(RESULTS_DIR)/route.guide
  source_step_tcl POST GLOBAL_ROUTE
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
