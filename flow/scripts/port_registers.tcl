# Port registers stand at their pins: a partition's outputs come straight
# from registers and its inputs go straight into them, and the port budgets
# give the driver 250 ps from register to pin. Global placement left the
# cache's answer registers 100 um from their pins, so after it each register
# that a port reaches through buffers alone moves to 2 um inside its pin, for
# legalization to settle. (Held there during global placement, they made the
# placer diverge, GPL-0305.)

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {[$block getDbUnitsPerMicron] * 2}]

proc port_registers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {($direction eq "load" && ![$iterm isInputSignal]) || ($direction eq "driver" && ![$iterm isOutputSignal])} {
      continue
    }
    if {[$master isSequential] && ![$master isBlock]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend ::port_buffers $inst
      set next [[$inst findITerm [expr {$direction eq "load" ? "Y" : "A"}]] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[port_registers $next $direction]
      }
    }
  }
  return [lsort -unique $found]
}

# Ports that reach more than four registers, such as reset, scan enable or
# a request line into every queue entry, are left to the placer.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in [lmap clock [all_clocks] { get_name $clock }]} {
    continue
  }
  set ::port_buffers {}
  set registers [port_registers $net [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]]
  if {![llength $registers] || [llength $registers] > 4} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  # The buffers between pin and register, from the placer's own repair, move along.
  foreach inst [concat $registers $::port_buffers] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation $x $y
    }
  }
  incr moved [llength $registers]
}
utl::info FLW 9175 "Moved $moved port registers to their pins."
