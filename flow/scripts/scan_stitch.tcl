# Scan chains stitched by location after global placement

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A chain's own ports: scan_in bits that drive nothing yet, and the scan_out
# bits of the same index. Bits that reach a partition belong to its chains.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL" && [llength [net_loads $net]] == 1 \
           && [is_buffer [[lindex [net_loads $net] 0] getInst]]} {
    set net [[[[lindex [net_loads $net] 0] getInst] findITerm Y] getNet]
  }
  if {$net eq "NULL" || [llength [net_loads $net]] == 0} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]

# scan flops by clock
set clocks $::env(SCAN_CHAIN_CLOCKS)
set flops_by_clock {}
foreach clock $clocks {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set flops_by_clock $clock $flops
}
set found [tcl::mathop::+ {*}[lmap clock $clocks { llength [dict get $flops_by_clock $clock] }]]
set total [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {$found != $total} {
  utl::error FLW 9110 "[expr {$total - $found}] scan flops are clocked by none of $clocks."
}

# chain groups: one clock on all chains, split by location, or one chain a clock
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[llength $clocks] == 1} {
  set flops [dict get $flops_by_clock [lindex $clocks 0]]
  set flops [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [center $inst] 0] }]]
  set flops [lmap entry $flops { lindex $entry 0 }]
  set groups {}
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $flops] / $count}]
    set last [expr {($k + 1) * [llength $flops] / $count - 1}]
    lappend groups [lrange $flops $first $last]
  }
  set ordered_chains [lsort -integer -index 1 [lmap bit $chains {
    list $bit [lindex [[$block findBTerm "scan_in\[$bit\]"] getFirstPinLocation] 1]
  }]]
  set chains [lmap entry $ordered_chains { lindex $entry 0 }]
} elseif {[llength $clocks] == [llength $chains]} {
  set groups [lmap clock $clocks { dict get $flops_by_clock $clock }]
} else {
  utl::error FLW 9111 "[llength $chains] chains for the clocks $clocks"
}

# Order within a group: north along its west half, then south along its east
# half, in bins of 20 rows that alternate direction, so that the chain starts
# and ends near the scan pins on the south edge.
set bin [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc chain_order {flops bin} {
  set xs [lsort -integer [lmap inst $flops { lindex [center $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set order {}
  foreach half {west east} {
    set keyed {}
    foreach inst $flops {
      lassign [center $inst] x y
      if {($half eq "west") != ($x < $middle)} {
        continue
      }
      set row [expr {$y / $bin}]
      set along [expr {$row % 2 ? -$x : $x}]
      if {$half eq "east"} {
        set row [expr {-$row}]
      }
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lappend order {*}[lmap entry $keyed { lindex $entry 0 }]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer.
set no_end $::env(SCAN_CHAIN_NO_END)

# the cell that buffers the level's other outputs
set port_cell ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_buffer $driver]} {
    set port_cell [[$driver getMaster] getName]
    break
  }
}
if {$port_cell eq ""} {
  utl::error FLW 9113 "No output port of [$block getName] has a port buffer to copy."
}

foreach bit $chains flops $groups {
  set flops [chain_order $flops $bin]
  if {[string match $no_end [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  # scan_in, through any port buffer
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while {[llength [net_loads $net]] == 1 && [is_buffer [[lindex [net_loads $net] 0] getInst]]} {
    set net [[[[lindex [net_loads $net] 0] getInst] findITerm Y] getNet]
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out loses its tie and the buffers behind it
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [net_loads $old]] == 0 && [llength [$old getBTerms]] == 0} {
    set driver [net_driver $old]
    set next NULL
    if {$driver ne "NULL" && [is_buffer $driver]} {
      set next [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }

  # The flow buffered its ports before the chains existed, so scan_out now
  # hangs on the chain's last flop. It gets a port buffer of the flow's own
  # type, beside the port, as every other output has.
  set box [$port getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] scan_out_buffer_$bit]
  set port_net [odb::dbNet_create $block scan_out_buffer_$bit]
  $port disconnect
  $port connect $port_net
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $port_net
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED

  utl::info FLW 9112 "Chain $bit: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName],\
    out through [$port_buffer getName] ($port_cell)."
}

# buffers from the placer and the new scan nets' cells on the supplies
global_connect
