# A router report with no marker passes, any other fails
source [file join [file dirname [info script]] route_markers.tcl]
set markers [route_markers $::env(REPORT)]
if {$markers} {
  utl::error FLW 9322 "$markers markers in $::env(REPORT)."
}
puts "no markers in $::env(REPORT)"
