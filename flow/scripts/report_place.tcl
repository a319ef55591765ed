# Placement report: size, utilization, thresholds and timing at the slow
# corner with the sign-off constraints of functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/place_report.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

# size and utilization, taps included as sign-off counts them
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
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
line [format "level %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2" \
  [$block getName] $cells $cell_area $macro_area $core_area]
line [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
line "thresholds: [join [lmap {flavor count} $flavors { format "%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}] }] {, }]"

# setup at placement
line [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/place_worst_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/place_worst_path.txt

# port paths: the worst slack into and out of the level
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
line [format "worst slack from inputs %.1f ps, to outputs %.1f ps" \
  [get_property [lindex [find_timing_paths -from $inputs -path_delay max] 0] slack] \
  [get_property [lindex [find_timing_paths -to $outputs -path_delay max] 0] slack]]

# Bank selection reads the low bits of each line address. Its paths run to
# the endpoints that every bank bit reaches and no other line bit does (the
# decoded bank, not the stored line), and they keep 120 ps of margin for the
# late change to bank selection.
proc fanout_names {ports} {
  return [lmap pin [get_fanout -from $ports -endpoints_only -flat] { get_full_name $pin }]
}
if {[info exists ::env(BANK_PORTS)]} {
  lassign $::env(BANK_LINE) line_width bank_bits
  foreach bus $::env(BANK_PORTS) {
    set count [expr {[llength [get_ports $bus*]] / $line_width}]
    for {set line 0} {$line < $count} {incr line} {
      set base [expr {$line * $line_width}]
      set bank {}
      set ends {}
      for {set bit 0} {$bit < $line_width} {incr bit} {
        set port [get_ports "$bus\[[expr {$base + $bit}]\]"]
        if {$bit < $bank_bits} {
          lappend bank $port
          set reached [fanout_names $port]
          set ends [expr {$bit ? [lmap name $ends { expr {$name in $reached ? $name : [continue]} }] : $reached}]
        } else {
          set reached [fanout_names $port]
          set ends [lmap name $ends { expr {$name in $reached ? [continue] : $name} }]
        }
      }
      if {![llength $ends]} {
        line "bank bits of $bus line $line reach no endpoint of their own"
        continue
      }
      set pins [get_pins $ends]
      set path [lindex [find_timing_paths -from $bank -to $pins -path_delay max] 0]
      line [format "bank path from %s line %d: slack %.1f ps, to %s (%d endpoints)" $bus $line \
        [get_property $path slack] [get_full_name [get_property $path endpoint]] [llength $ends]]
      report_checks -from $bank -to $pins -path_delay max -digits 1 >> $::env(REPORTS_DIR)/place_bank_paths.txt
    }
  }
}
close $report
