# Clock insertion delay and skew at the registers of one level, and at the
# top the skew across every partition boundary
# sta -no_init -exit scripts/clock_check.tcl, with LEVEL, CORNER, LIBS,
# NETLISTS, PARASITICS ({instance file} pairs, "." for the level) and REPORT

set level $::env(LEVEL)
set corner $::env(CORNER)
set skew_limit 30.0
set crossing_paths 100000

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
foreach {instance spef} $::env(PARASITICS) {
  if {![file exists $spef]} {
    puts "FAIL no parasitics $spef"
    exit 1
  }
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

source [file dirname [info script]]/crossing_skew.tcl

set report [open $::env(REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# late arrival of the rising clock at each register and SRAM clock pin, by
# partition instance at the top
# Arrivals exist only once the timer has run, so a slack is asked for first.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_name [get_lib_cells -of_objects [$pin instance]]]
  if {[string match ICG* $master]} {
    continue
  }
  set kind [expr {[string match fake* $master] ? "SRAMs" : "registers"}]
  set name [get_full_name $pin]
  set group $level
  regexp {^(u_slice\d|u_node_cache)/} $name -> group
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest ne ""} {
    dict lappend arrivals "$group $kind" [expr {$latest * 1e12}]
  }
}
if {![dict size $arrivals]} {
  puts "FAIL no clocked register found"
  exit 1
}
dict for {key values} $arrivals {
  lassign $key group kind
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note [format "%s %s %-14s %-9s %6d: insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $level $corner $group $kind [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Skew on the setup paths across each partition boundary of the top
set failures 0
if {$level eq "rtu_top"} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_node_cache} {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
      set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] */clk]
      set ends {}
      if {[llength $pins]} {
        set ends [find_timing_paths -through [get_pins $pins] -path_delay max \
                    -group_path_count $crossing_paths -endpoint_path_count 1]
      }
      lassign [crossing_skew $ends] pairs worst_skew skew_pair
      set label [expr {$direction eq "input" ? "into $instance" : "out of $instance"}]
      note [format "%s %s %-22s %5d register pairs, largest skew %.1f ps%s" $level $corner $label \
        $pairs $worst_skew [expr {$skew_pair eq "" ? "" : " ([lindex $skew_pair 0] to [lindex $skew_pair 1])"}]]
      if {$pairs == 0 || abs($worst_skew) > $skew_limit} {
        incr failures
      }
    }
  }
}
close $report

if {$failures} {
  puts "clock check $level $corner: $failures crossings over $skew_limit ps of skew or without register pairs"
  exit 1
}
puts "clock check $level $corner: done"
