# Markers in a detailed-route report; a missing report or a line of another
# form is an error, never a count
proc route_markers {path} {
  if {![file readable $path]} {
    utl::error FLW 9320 "No router report at $path."
  }
  set file [open $path]
  set text [read $file]
  close $file
  set markers 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^violation type: \S} $line]} {
      incr markers
    } elseif {![regexp {^\s+(srcs:|bbox = |comment:)} $line] && ![regexp {^\s*$} $line]} {
      utl::error FLW 9321 "Line $number of $path is not a marker's: $line"
    }
  }
  return $markers
}
