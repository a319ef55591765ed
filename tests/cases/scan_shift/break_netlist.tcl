# A copy of a good netlist with one scan fault, to see the scan checks fail
# openroad -exit -no_init tests/cases/scan_shift/break_netlist.tcl, with LEVEL,
# NETLIST, LEFS, FAULT (cut or gate) and BROKEN (the netlist written)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set block [ord::get_db_block]

# cut: the scan input of a flop in the middle of the level, left open
# gate: the test enable of a clock gate that has flops behind it, left open
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match ICG* $master] && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 2} {
    lappend gates $inst
  }
}
switch $::env(FAULT) {
  cut {
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    [$victim findITerm SI] disconnect
    puts "cut the scan input of [$victim getName]"
  }
  gate {
    set victim [lindex $gates 0]
    [$victim findITerm SE] disconnect
    puts "opened the test enable of [$victim getName]"
  }
}
write_verilog $::env(BROKEN)
