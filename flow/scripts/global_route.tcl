# Global route for levels whose overflow is left to the detailed router,
# in two sessions (GRT_SESSION):
#   repair: route, repair on the global route's parasitics, legalize, and
#           write 5_1_grt_repaired.odb
#   route:  route that database afresh, and write the guides, 5_1_grt.odb
#           and the timing on the new route's parasitics
# or in one (GRT_SESSION = incremental): route, repair between
# -start_incremental and -end_incremental, so that only the repaired and
# legalized nets are routed again, with the overflow allowed on that route
# too, then write the guides, 5_1_grt.odb and the timing. No level uses it
# yet: tried on the top's clock-tree database of commit 7aabe52, the repair
# ended at setup -29.6 ps and hold -45.5 ps (FF), and after the repaired
# nets' route setup read -110.6 ps, hold -44.7 ps (FF), 15 gcells over on M6.
# The stock stage routes again after each repair within one session, and
# every call of global_route resets -allow_congestion, so those routes
# either stopped on the overflow (GRT-0116) or, given the flag, left no
# routes for the parasitics (EST-0005). A fresh session routes every net
# once, as the first route did, but takes other ways than the route that
# repair saw: the node cache's second route undid its hold repair (+10.1 ps
# at FF after repair, -23.7 ps on 44 endpoints after the second route,
# commit 552ed2b).

source $::env(SCRIPTS_DIR)/load.tcl
set session $::env(GRT_SESSION)
if {$session in {repair incremental}} {
  load_design 4_cts.odb 4_cts.sdc
} elseif {$session eq "route"} {
  load_design 5_1_grt_repaired.odb 4_cts.sdc
} else {
  utl::error FLW 9320 "GRT_SESSION is $session, not repair, route or incremental."
}
source_step_tcl PRE GLOBAL_ROUTE
# the flow's cell list, which load_design does not apply
set_dont_use $::env(DONT_USE_CELLS)

# route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$session.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

if {$session in {repair incremental}} {
  source $::env(SCRIPTS)/timing_summary.tcl
  puts "before repair, on the global route's parasitics:"
  foreach text [timing_summary] {
    puts "  $text"
  }
  if {$session eq "incremental"} {
    global_route -start_incremental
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
  if {$session eq "repair"} {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  } else {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_incremental.rpt
    estimate_parasitics -global_routing
    puts "after the repaired nets' route:"
    foreach text [timing_summary] {
      puts "  $text"
    }
    write_guides $::env(RESULTS_DIR)/route.guide
    source_step_tcl POST GLOBAL_ROUTE
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  }
} else {
  write_guides $::env(RESULTS_DIR)/route.guide
  source_step_tcl POST GLOBAL_ROUTE
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
