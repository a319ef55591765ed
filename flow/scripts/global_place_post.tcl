# After global placement: port registers to their pins where the level asks
# for it, then the scan chains
if {[info exists ::env(PORT_REGISTERS_AT_PINS)] && $::env(PORT_REGISTERS_AT_PINS)} {
  source $::env(SCRIPTS)/port_registers.tcl
}
source $::env(SCRIPTS)/scan_stitch.tcl
