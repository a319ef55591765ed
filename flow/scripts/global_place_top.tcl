# Top after global placement: strip logic and reset registers to their
# places, the gates of the port registers beside them, then the steps that
# every level takes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port registers free again for legalization and repair
set ::held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    dict set ::held $inst 1
  }
}

# The buffers of the timing-driven passes would stay behind when cells move
# below, so they go, and the repair after global placement buffers afresh.
# The port buffers stay.
set stale {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^(input|output)\d+$} [$inst getName]]} {
    lappend stale [$inst getName]
  }
}
if {[llength $stale]} {
  remove_buffers {*}$stale
}

# The placer sees wire length only, and it left registers at one end of a
# crossing whose other end then missed the cycle. These groups are moved as
# a whole, each keeping its order in x and in y spread over its box, so
# that both their input and their output cross at most about 400 um:
# - the first ray registers of slices 2 and 3 into the north and the south
#   strip 100 um to 220 um east of the west edge, and their second ray
#   registers into the east strip beside each slice's ray pins, whose
#   ray_valid logic takes most of the cycle;
# - the credit registers of slices 2 and 3 into the north and the south
#   strip halfway between those slices' credit pins and the intake;
# - the tmax update stages of slices 0 and 1, and the room registers of those
#   slices, into the south strip below slice 1;
# - the leaf and completion credit registers of slices 0 and 1 into the
#   south strip west of the cache, between their merges in the south-east
#   corner and the slices' pins;
# - leaf lane 0 into the south-east corner beside lane 1 and the east pins,
#   8 um clear of the east edge, where the pins' own wires run,
#   since its read pointers, arbiter and output register close one loop
#   through leaf_ready in a cycle, and the leaf and completion spine
#   registers of slices 0 and 1 into the south strip half way between those
#   slices and the lane and the completion merge.
proc move_group {patterns box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[dict exists $::grouped $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $path]} {
        lappend members $inst
        dict set ::grouped $inst 1
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 9191 "No cells match $patterns."
  }
  # Each member takes the place of its rank in x and in y, spread evenly
  # over the box. Scaling the placer's span into the box instead let a few
  # far members set the scale: leaf lane 0 (2,714 cells) then packed into
  # the east 40 um of its 122 um box, its cells filling up to 93% of a
  # 10 um square, and the detailed router left 6,782 violations there
  # (run C of the top).
  set count [llength $members]
  lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
  foreach axis {0 1} low [list $left $bottom] high [list $right $top] {
    set order [lsort -integer -indices [lmap inst $members { lindex [$inst getLocation] $axis }]]
    set rank 0
    foreach index $order {
      set place($index,$axis) [expr {$low + round(($rank + 0.5) * ($high - $low) / double($count))}]
      incr rank
    }
  }
  set index 0
  foreach inst $members {
    $inst setLocation $place($index,0) $place($index,1)
    incr index
  }
  array unset place
  utl::info FLW 9192 "Moved [llength $members] cells of $patterns into ($box)."
}

set ::grouped [dict create]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu - 2}]
set core_top [expr {double([$core yMax]) / $dbu - 2}]
set south $::env(STRIP_SOUTH)
set cache_x [expr {$::env(STRIP_WEST) + $::env(SLICE_WIDTH) + $::env(CHANNEL_X)}]
set east_x [expr {$cache_x + $::env(CACHE_WIDTH) + $::env(CHANNEL_X)}]
set north [expr {$south + $::env(CACHE_HEIGHT)}]
set west [expr {$::env(STRIP_WEST) + 100}]
move_group {g_slice?2?.u_ray_stage/*} \
  [list $west $north [expr {$west + 120}] $core_top]
move_group {g_slice?3?.u_ray_stage/*} \
  [list $west $core_bottom [expr {$west + 120}] [expr {$south - 2}]]
foreach slice {2 3} {
  set ray_pins [lmap iterm [[$block findInst u_slice$slice] getITerms] {
    expr {[string match ray_data* [[$iterm getMTerm] getName]] ? [$iterm getAvgXY] : [continue]}
  }]
  set pin_x [expr {double([lindex $ray_pins 0 1]) / $dbu}]
  set pin_ys [lsort -real [lmap pin $ray_pins { expr {double([lindex $pin 2]) / $dbu} }]]
  move_group "g_slice?$slice?.g_far.u_ray_relay/*" \
    [list [expr {$pin_x + 1}] [expr {[lindex $pin_ys 0] - 10}] [expr {$pin_x + 11}] [lindex $pin_ys end]]
}
move_group {g_slice?2?.g_far.credit_q*} [list [expr {$west + 150}] $north [expr {$west + 190}] $core_top]
move_group {g_slice?3?.g_far.credit_q*} [list [expr {$west + 150}] $core_bottom [expr {$west + 190}] [expr {$south - 2}]]
move_group {g_pair?0?.g_update* u_updates/room_q?0?* u_updates/room_q?1?*} \
  [list $west $core_bottom [expr {$west + 60}] [expr {$south - 2}]]
move_group {g_lane?0?.u_leaf_lane/in_credit* u_done_merge/in_credit?0?* u_done_merge/in_credit?1?*} \
  [list [expr {$west + 60}] $core_bottom [expr {$west + 140}] [expr {$south - 2}]]
move_group {g_lane?0?.u_leaf_lane/*} [list [expr {$east_x + 60}] $core_bottom [expr {$core_right - 8}] [expr {$south - 2}]]
move_group {g_slice?0?.u_leaf_spine/* g_slice?1?.u_leaf_spine/* g_slice?0?.u_done_spine/* g_slice?1?.u_done_spine/*} \
  [list $west $core_bottom [expr {$west + 140}] [expr {$south - 2}]]

# A gate that feeds only a moved register, such as the AND of a register
# with a synchronous reset, moves with that register. Left behind, it put
# the whole crossing ahead of the register.
set feeders 0
foreach inst [dict keys $::grouped] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {[[$input getMTerm] getName] ne "D" || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$driver isOutputSignal] && ![$master isSequential] && ![$master isBlock] && ![dict exists $::grouped $cell]} {
        $cell setLocation {*}[$inst getLocation]
        incr feeders
      }
    }
  }
}
utl::info FLW 9197 "Moved $feeders gates that feed only a moved register."

# An inverter or buffer right after a moved cell, such as the one that
# synthesis puts after a register's QN, moves with that cell. Left behind,
# the inverter of a credit register drove 100 fF across the die with 2.3 ns
# of slew.
set inverters 0
foreach inst [concat [dict keys $::grouped] [dict keys $::held]] {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        $cell setLocation {*}[$inst getLocation]
        incr inverters
      }
    }
  }
}
utl::info FLW 9196 "Moved $inverters output inverters to their registers."

# Each partition's reset register stands 2 um outside the partition's
# rst_n pin. The partition needs about half the cycle behind that pin, and
# the register's own input comes from the south pins with 400 ps spent.
set inset [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match *_reset/core_rst_n* [$inst getName]]} {
    continue
  }
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        lassign [$iterm getAvgXY] found x y
        set below [expr {2 * $y < [$box yMin] + [$box yMax]}]
        set y [expr {$below ? [$box yMin] - $inset : [$box yMax] + $inset}]
        set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
        foreach cell [$block getInsts] {
          if {[string first $prefix [$cell getName]] == 0} {
            $cell setLocation $x $y
          }
        }
      }
    }
  }
}

# Gates between an input port and port registers alone, such as the ready
# muxes of an output register and their shared select, stand at that input
# pin. Left where the placer put them, they sat 300 um from the pins whose
# ready they take and whose registers they load.
proc endpoints {inst depth} {
  if {[dict exists $::reach $inst]} {
    return [dict get $::reach $inst]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || $cell eq $inst} {
        continue
      } elseif {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
        lappend found $cell
      } elseif {$depth > 12} {
        lappend found far
      } else {
        lappend found {*}[endpoints $cell [expr {$depth + 1}]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::reach $inst $found
  return $found
}

set ::reach [dict create]
set followers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [dict exists $seen $cell] || [[$cell getMaster] isSequential]
          || [[$cell getMaster] isBlock] || [dict size $seen] > 400} {
        continue
      }
      dict set seen $cell 1
      set ends [endpoints $cell 0]
      if {![llength $ends] || [lsearch -exact -not [lmap end $ends { dict exists $::held $end }] 1] >= 0} {
        continue
      }
      $cell setLocation $x $y
      incr followers
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
utl::info FLW 9193 "Moved $followers gates to the input pins of their port registers."

source $::env(SCRIPTS)/global_place_post.tcl
