# Global route for levels whose overflow is left to the detailed router

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# No repair here. The stock stage routes again after each repair, every
# call of global_route resets -allow_congestion, and those routes either
# stopped on the overflow (GRT-0116) or, given the flag, left no routes for
# the parasitics (EST-0005). The tree stage's repair stands, and the routed
# database is read on extracted parasitics and mended by ECO.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
