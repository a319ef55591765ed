# Hand-off timing view of a routed partition at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# every cell with a signal pin needs a timing view
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
    }
  }
  if {$signal && ![llength [get_lib_cells -quiet */$name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "handoff liberty: no timing view for [llength $missing] cells: [lrange $missing 0 9]"
}

# functional mode on the routed tree
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The parasitics are read after the SDC, as the flow's views do. Read ahead
# of it, the node cache's clock-to-output came out 5 to 35 ps higher and no
# longer matched its path as reported without derating.
read_spef $::env(SPEF)

file mkdir [file dirname $::env(OUT)]
write_timing_model -library_name $::env(NAME)_$::env(CORNER) $::env(OUT)
puts "handoff liberty: wrote $::env(OUT) from $::env(DB)"
