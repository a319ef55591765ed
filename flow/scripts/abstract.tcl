# Views of a partition for the top: LEF and the Liberty of the corner that
# this session loads (one corner a session, so that no corner's
# clock-to-output leaks into another's view)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# VIEW_SOURCE=cts takes the clock-tree database, with its tree and the
# placement's parasitics: the views that the top is laid out on. Otherwise
# the routed block with its extraction, else the placed one. VIEWS_DIR
# takes the views where RESULTS_DIR is not their place.
set from_tree [expr {[env_var_exists_and_non_empty VIEW_SOURCE] && $::env(VIEW_SOURCE) eq "cts"}]
set routed [expr {!$from_tree && [file exists $::env(RESULTS_DIR)/6_final.odb]}]
if {$from_tree} {
  set db 4_cts.odb
} elseif {$routed} {
  set db 6_final.odb
} else {
  set db 3_6_place_repair_timing.odb
}
read_db $::env(RESULTS_DIR)/$db
source $::env(LAYER_PARASITICS_FILE)
set out [expr {[env_var_exists_and_non_empty VIEWS_DIR] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $out

# write_timing_model counts a port's driving cell into every arc from it,
# while the top times its own driver. With the BUFx2 of the SDC on the data
# inputs, the slice's views read setup up to 113 ps long and hold up to
# 113 ps short at SS (node_rsp_slot[2]), which hid hold misses at the top.
# So no port gets a driving cell here.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
proc ::set_driving_cell {args} {}
set ::clock_tree_built [expr {$routed || $from_tree}]
read_sdc $::env(SDC_FILE)

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  if {$from_tree} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [dict get {WC slow TC typical BC fast} $::env(CORNER)]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# The writer draws each occupied layer's obstruction over the bounding box
# of that layer's shapes, which routing still widens: the slice's grew from
# 151.493 um high on its clock-tree database to 151.601 um routed, so the
# routed LEF no longer equalled the one the top was laid out on, and the
# top's router could have used the strip between them. Each layer's
# obstruction now covers the whole outline, from the clock-tree database
# as from the routed one.
proc lef_number {value} {
  return [string trimright [string trimright [format %.4f $value] 0] .]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lef_number [expr {double($value) / $dbu}] }]]
set file [open $out/$name.lef]
set lines [split [read -nonewline $file] \n]
close $file
set obstruction 0
set layers 0
set result {}
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^  END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^\s+LAYER\s} $line]} {
    incr layers
    lappend result $line "     RECT  $outline ;"
    continue
  } elseif {$obstruction && [regexp {^\s+RECT\s} $line]} {
    continue
  } elseif {$obstruction && ![regexp {^\s*$} $line]} {
    utl::error FLW 9161 "Unexpected line in the obstructions of $name.lef: $line"
  }
  lappend result $line
}
if {!$layers} {
  utl::error FLW 9162 "$name.lef has no obstruction."
}
set file [open $out/$name.lef w]
puts $file [join $result \n]
close $file
utl::info FLW 9163 "Obstructions of $layers layers of $name.lef cover the outline ($outline)."
utl::info FLW 9160 "Wrote $name.lef and ${name}_$corner.lib from $db into $out."
