# Hand-off LEF of a routed level

read_db $::env(DB)
file mkdir [file dirname $::env(OUT)]
write_abstract_lef -bloat_occupied_layers $::env(OUT)

# Each layer's obstruction is drawn over the whole outline, as in the
# partitions' views from the flow, so that both write the same LEF from
# one database.
proc lef_number {value} {
  return [string trimright [string trimright [format %.4f $value] 0] .]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lef_number [expr {double($value) / $dbu}] }]]

set file [open $::env(OUT)]
set lines [split [read -nonewline $file] \n]
close $file
set obstruction 0
set layers 0
set result {}
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^  END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^\s+LAYER\s} $line]} {
    incr layers
    lappend result $line "     RECT  $outline ;"
    continue
  } elseif {$obstruction && [regexp {^\s+RECT\s} $line]} {
    continue
  } elseif {$obstruction && ![regexp {^\s*$} $line]} {
    error "handoff lef: unexpected line in the obstructions of $::env(OUT): $line"
  }
  lappend result $line
}
if {!$layers} {
  error "handoff lef: $::env(OUT) has no obstruction"
}
set file [open $::env(OUT) w]
puts $file [join $result \n]
close $file
puts "handoff lef: wrote $::env(OUT), obstructions of $layers layers over $outline"
