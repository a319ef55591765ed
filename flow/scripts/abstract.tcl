# Views of a partition for the top: LEF and the Liberty of the corner that
# this session loads (one corner a session, so that no corner's
# clock-to-output leaks into another's view)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed block with its tree, else the placed one
set routed [file exists $::env(RESULTS_DIR)/6_final.odb]
read_db $::env(RESULTS_DIR)/[expr {$routed ? "6_final.odb" : "3_6_place_repair_timing.odb"}]
source $::env(LAYER_PARASITICS_FILE)

# write_timing_model would count the clock port's driver into every arc, so
# the clock ports get none here.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [dict get {WC slow TC typical BC fast} $::env(CORNER)]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
utl::info FLW 9160 "Wrote $name.lef and ${name}_$corner.lib."
