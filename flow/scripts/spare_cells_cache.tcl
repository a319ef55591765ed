# Spare cells beside each bank selection of the node cache
#
# The late change turns the bank into an XOR of two line fields, and it is
# carried out on the routed database. So each rtu_bank_select instance gets
# a group of spare gates next to the cells on its ports, their inputs tied
# low through a tie cell of the group and their outputs open. They are
# placed here, after global placement, and legalized with the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_masters {XOR2x1 XOR2x1 XOR2x1 XOR2x1 XNOR2x1 XNOR2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 BUFx2}

# Bank selection is pure wiring before the change (the bank is line[1:0]),
# so its place is taken from the loads of the line pins' bits 0 to 3 behind
# their buffers, among them the bank registers of the queue or the fill.
# The pins themselves are left out: counted in, they drew slice 3's group
# 34 to 38 um away from its bank registers. Four XOR2 a group allow one on
# each net that the bank registers hang on.
set line_width [lindex $::env(BANK_LINE) 0]
set groups {}
foreach slice {0 1 2 3} {
  lappend groups "g_slice\\\[$slice\\\].u_bank_select" [lmap bit {0 1 2 3} { string cat req_line \[ [expr {$slice * $line_width + $bit}] \] }]
}
lappend groups u_fill_bank_select [lmap bit {0 1 2 3} { string cat fill_line \[ $bit \] }]

set index 0
foreach {name ports} $groups {
  set xs {}
  set ys {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 9220 "No port $port for $name."
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
          continue
        }
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    utl::error FLW 9221 "No cell or pin on the ports of $name."
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  # the group: a tie cell and the gates
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_bank${index}_tie]
  set low [odb::dbNet_create $block spare_bank${index}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set count [dict create]
  foreach gate $spare_masters {
    set master [[ord::get_db] findMaster ${gate}_ASAP7_75t_R]
    set type [string tolower [regsub {x\d+$} $gate ""]]
    dict incr count $type
    set inst [odb::dbInst_create $block $master spare_bank${index}_${type}_[expr {[dict get $count $type] - 1}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 9222 [format "Spare group spare_bank%d: %d gates and a tie cell beside %s at (%.1f, %.1f) um." \
    $index [llength $spare_masters] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
