# Netlist and, with SPEF set, parasitics of one level's database
# openroad -exit -no_init scripts/write_views.tcl, with DB, NETLIST and
# optionally SPEF, PARASITICS (estimate or extract) and LIBS

# Estimates need the timing libraries, extraction the kit's rules.
if {[info exists ::env(SPEF)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DB)
write_verilog $::env(NETLIST)

if {[info exists ::env(SPEF)]} {
  if {$::env(PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF)
  } else {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source [file dirname [info script]]/../flow/scripts/layer_rc.tcl
    # The clock tree runs on M4 to M6, so its wires are estimated as M5, as in
    # the flow's tree step.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(SPEF)
  }
}
