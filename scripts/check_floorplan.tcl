# Floorplan and scan targets of one placed level
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL, FLOORPLAN_DB, PLACED_DB, CONFIG

set level $::env(LEVEL)
set failures {}
set checked 0

proc expect {condition text} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $text
  }
}

# targets by level
# Utilization is standard cells and macros over the core, at the synthesized
# netlist (the floorplan database), within two points of the plan's value.
array set utilization_target {rtu_slice 57.0 rtu_node_cache 46.0}
array set top_layer {rtu_slice M6 rtu_node_cache M6 rtu_top M7}
array set chain_count {rtu_slice 4 rtu_node_cache 4}
array set pin_sides {
  rtu_slice {
    node_req_* east node_rsp_* east wake_* east
    ray_* west leaf_* west update_* west done_* west
    clk south rst_n south scan_* south root_line* south visit_event south depth_error south
  }
  rtu_node_cache {
    req_* by_slice rsp_* by_slice
    fill_* north miss_valid north miss_line* north miss_credit north
    clk south rst_n south scan_* south invalidate south miss_event south wake_* south
  }
  rtu_top {
    ray_in_* west leaf_* east done_* east tmax_* east miss_* north fill_* north
    reg_* south clk south rst_n south scan_* south
  }
}
array set macro_orientation {
  rtu_slice {*u_ray_ram* R0 *u_stack_ram* R0 *u_trail_ram* R0}
  rtu_node_cache {*bank[12]_data_lo* MX *bank[12]_data_hi* R180 *data_lo* R0 *data_hi* MY *_tag* {R0 MY}}
  rtu_top {*u_slice0* R0 *u_slice1* R0 *u_slice2* MY *u_slice3* MY *u_node_cache* R0}
}
# Rows keep the flow's macro halo: 2.16 um in the partitions, 1.08 um at the top.
array set halo_by_level {rtu_slice 2.16 rtu_node_cache 2.16 rtu_top 1.08}
set halo $halo_by_level($level)
set slvt_limit 25.0

# flow settings
set config [read [open $::env(CONFIG)]]
expect {[regexp "MAX_ROUTING_LAYER = $top_layer($level)\\y" $config]} \
  "$level: MAX_ROUTING_LAYER is not $top_layer($level) in $::env(CONFIG)"

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {[info exists utilization_target($level)]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set percent [expr {100.0 * $area / $core_area}]
  puts [format "%s: utilization at floorplan %.1f%% (target %.1f%%)" $level $percent $utilization_target($level)]
  expect {abs($percent - $utilization_target($level)) <= 2.0} \
    [format "%s: utilization %.1f%%, target %.1f%%" $level $percent $utilization_target($level)]
}
# placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# pin sides
proc side_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted {}
  foreach {pattern side} $pin_sides($level) {
    if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
      set wanted $side
      break
    }
  }
  expect {$wanted ne ""} "$level: pin $name has no side in the plan"
  # The cache's slice ports are vectors with one field per slice: slices 0 and 1
  # face west, 2 and 3 east.
  if {$wanted eq "by_slice"} {
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set width [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] "$base\\\[*"]]
    set wanted [expr {$bit < $width / 2 ? "west" : "east"}]
  }
  if {$wanted ne ""} {
    set side [side_of $bterm $die]
    expect {$side eq $wanted} "$level: pin $name is on the $side edge, planned $wanted"
  }
}

# macros: orientation and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect {[llength $macros] > 0} "$level: no macro found"
foreach inst $macros {
  set name [$inst getName]
  set wanted {}
  foreach {pattern orientations} $macro_orientation($level) {
    if {[string match $pattern $name]} {
      set wanted $orientations
      break
    }
  }
  expect {$wanted ne ""} "$level: macro $name has no planned orientation"
  if {$wanted ne ""} {
    expect {[$inst getOrient] in $wanted} "$level: macro $name is [$inst getOrient], planned $wanted"
  }
}
# Keep-outs: no placement row comes within the halo of a macro.
set margin [expr {round($halo * $dbu) - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin \
          && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      lappend failures "$level: row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}
incr checked

# threshold voltage share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "%s: SLVT %d of %d cells (%.1f%%)" $level $slvt $cells $share]
expect {$cells > 0 && $share <= $slvt_limit} [format "%s: SLVT share %.1f%%, limit %.1f%%" $level $share $slvt_limit]

# scan chains: from each scan_in bit through scan flops to a scan_out bit
# A flop's QN also feeds its functional loads, so the chain goes on at the one
# scan input (SI) among them, or through a buffer that repair put on the way.
proc chain_step {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list end [$bterm getName]]
    }
  }
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend through $inst
    }
  }
  if {$depth < 8} {
    foreach inst $through {
      set found [chain_step [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return {none {}}
}
if {[info exists chain_count($level)]} {
  set on_chain 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $length < 100000} {
      lassign [chain_step $net 0] kind object
      if {$kind eq "end"} {
        set ended $object
        break
      } elseif {$kind eq "flop"} {
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        break
      }
    }
    if {$ended ne "" && $length > 0} {
      incr chains
      incr on_chain $length
      puts "$level: chain [$bterm getName] -> $ended, $length flops"
    } else {
      lappend failures "$level: chain from [$bterm getName] does not reach a scan output through scan flops"
    }
  }
  set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
  set flops [llength [lsearch -all -glob $masters SDF*]]
  set plain [llength [lsearch -all -glob $masters DFF*]]
  expect {$chains == $chain_count($level)} "$level: $chains chains, planned $chain_count($level)"
  expect {$on_chain == $flops} "$level: $on_chain of $flops scan flops are on a chain"
  expect {$plain == 0} "$level: $plain flops are not scan flops"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $level: $checked checks passed"
