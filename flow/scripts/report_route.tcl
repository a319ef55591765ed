# Report of a routed stage (REPORT_STAGE 5_1_grt or 6_final): size,
# thresholds, congestion or router markers, and timing at both corners with
# the committed functional constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS)/timing_summary.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
foreach file $::env(LEVEL_SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Extracted parasitics are read once for each corner, since a single read
# leaves the fast corner's hold a few ps off.
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement (no global routes in the database)"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_report.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

# size and utilization, without fill and decap
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
line [format "level %s at %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2" \
  [$block getName] $stage $cells $cell_area $macro_area $core_area]
line [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
line "thresholds: [join [lmap {flavor count} $flavors { format "%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}] }] {, }]"

# congestion, or the router's markers
if {$stage eq "6_final"} {
  set markers 0
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach text [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $text]]} {
      incr markers
    }
  }
  close $file
  line "detailed route: $markers markers"
} else {
  set file [open $::env(LOG_DIR)/5_1_grt.log]
  set total ""
  foreach text [split [read $file] \n] {
    if {[string match "Total *" $text]} {
      set total $text
    }
  }
  close $file
  line "global route, last congestion total (resource, demand, usage, overflow H / V / all): [regsub -all {\s+} $total { }]"
}

# timing
line "timing with $parasitics parasitics:"
foreach text [timing_summary] {
  line "  $text"
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_worst_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_worst_path.txt
report_checks -path_delay min -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_worst_hold.txt
