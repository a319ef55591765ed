# Scan chains of one level's netlist, traced for the shift simulation
# openroad -exit -no_init scripts/scan_shift/trace.tcl, with LEVEL, NETLIST, LEFS,
# PARTITIONS (the partitions' chain tables, for the top) and OUT (a folder)

set level $::env(LEVEL)
set out $::env(OUT)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# partitions' chains: length and inversions of each chain, by master
set partition_chain [dict create]
set partition_flops [dict create]
foreach table [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}] {
  set file [open $table]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      level { set master [lindex $line 1] }
      chain { dict set partition_chain $master [lindex $line 1] [lrange $line 2 3] }
      flops { dict set partition_flops $master [lindex $line 1] }
    }
  }
  close $file
}

proc is_scan_flop {master} {
  return [string match SDF* $master]
}

# The top gates the partitions' chains with scan enable at both ends, so an
# AND gate whose other input is scan enable, through buffers alone, passes
# the chain on as a buffer does while shifting.
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_gate_output {inst pin} {
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return NULL
  }
  set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
  if {![from_scan_enable [$other getNet]]} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

# Everything that a net reaches through buffers, inverters and scan gates: scan inputs of
# flops, chain inputs of partitions and scan output ports, each with the
# inversions on the way.
proc chain_stops {net} {
  global partition_chain
  set stops {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
          lappend stops [list flop $inst $inverted]
        } elseif {[dict exists $partition_chain $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend stops [list partition [list $inst $bit] $inverted]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[set gated [scan_gate_output $inst $pin]] ne "NULL"} {
          lappend next [list $gated $inverted]
        }
      }
    }
    set front $next
  }
  return $stops
}

# Trace each chain from its scan_in bit. A chain of the top that enters a
# partition takes that chain's length and inversions and goes on at the
# partition's scan_out bit of the same index.
set failures {}
set chains {}
set on_chain 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inverted 0
  set ended ""
  while {$net ne "NULL"} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      set where [expr {$length ? "after $length flops" : "at its input"}]
      lappend failures "chain $bit has [llength $stops] successors $where (net [$net getName])"
      break
    }
    lassign [lindex $stops 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      set ended $object
      break
    } elseif {$kind eq "flop"} {
      incr length
      set inverted [expr {!$inverted}]
      incr on_chain
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object inst inner
      set master [[$inst getMaster] getName]
      lassign [dict get $partition_chain $master $inner] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    if {$length > 1000000} {
      lappend failures "chain $bit does not end"
      break
    }
  }
  if {$ended ne "scan_out\[$bit\]"} {
    if {$ended ne ""} {
      lappend failures "chain $bit ends at $ended"
    }
    continue
  }
  dict set chains $bit [list $length $inverted]
}

# every scan flop of the level and of its partitions on some chain
set flops 0
set below 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master]} {
    incr flops
  } elseif {[dict exists $partition_flops $master]} {
    incr below [dict get $partition_flops $master]
  }
}
set total 0
dict for {bit chain} $chains {
  incr total [lindex $chain 0]
}
if {$on_chain != $flops} {
  lappend failures "$on_chain of $flops scan flops of $level are on a chain"
}
if {$total != $flops + $below} {
  lappend failures "chains hold $total flops, the level and its partitions $flops + $below"
}

# chain table
file mkdir $out
set file [open $out/$level.chains w]
puts $file "level $level"
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] length inverted
  puts $file "chain $bit $length $inverted"
  puts "$level: chain $bit, $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
}
puts $file "flops [expr {$flops + $below}]"
close $file

# the same for the testbench
set lengths [lmap bit [lsort -integer [dict keys $chains]] { lindex [dict get $chains $bit] 0 }]
set inversions [lmap bit [lsort -integer [dict keys $chains]] { lindex [dict get $chains $bit] 1 }]
set file [open $out/$level.chains.svh w]
puts $file "localparam int CHAINS = [llength $lengths];"
puts $file "localparam int LONGEST = [tcl::mathfunc::max 0 {*}$lengths];"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $file

# Empty modules for the cells without signal pins (taps, fill), which the
# simulator would otherwise miss.
set file [open $out/$level.physical.v w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $masters || [$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend masters [$master getName]
    puts $file "module [$master getName] ();\nendmodule"
  }
}
close $file

# A partition's chains as delay lines of their traced length, so that the top
# is simulated with its own netlist only. Every port of the partition is
# declared, since the top's netlist connects them all.
if {$level ne "rtu_top"} {
  set widths [dict create]
  set directions [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
      dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  }
  set file [open $out/$level.chain_model.v w]
  puts $file "module $level ("
  set ports {}
  dict for {name width} $widths {
    lappend ports "  [dict get $directions $name] wire \[[expr {$width - 1}]:0\] $name"
  }
  puts $file "[join $ports ",\n"]\n);"
  dict for {bit chain} $chains {
    lassign $chain length inverted
    puts $file "  reg \[$length:0\] chain$bit;"
    puts $file "  always @(posedge clk) chain$bit <= {chain$bit\[[expr {$length - 1}]:0\], scan_in\[$bit\]};"
    puts $file "  assign scan_out\[$bit\] = chain$bit\[[expr {$length - 1}]\] ^ 1'b$inverted;"
  }
  puts $file "endmodule"
  close $file
}

foreach failure $failures {
  puts "FAIL $level: $failure"
}
if {[llength $failures]} {
  puts "scan trace of $level: [llength $failures] failures"
  exit 1
}
puts "scan trace of $level: [dict size $chains] chains, [expr {$flops + $below}] flops"
