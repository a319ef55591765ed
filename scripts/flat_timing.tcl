# Flat timing of rtu_top with its partitions, one mode and corner a session
# sta -no_init -exit scripts/flat_timing.tcl, with MODE, CORNER, LIBS, NETLISTS,
# PARASITICS ({instance file} pairs, "." for the top), CLOCKS, REPORT and an
# optional EXTRA_SDC. It fails on a negative setup or hold WNS, on a crossing
# over 30 ps of skew and on missing parasitics or pins.

set mode $::env(MODE)
set corner $::env(CORNER)
set skew_limit 30.0
set crossing_paths 100000

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design rtu_top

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

# With a clock tree the SDC's port budgets take a reference pin at the
# registers' mean clock arrival (at_mean_arrival), as in sign-off, only once
# ::clock_tree_built is set; without it they count from an ideal clock at 0,
# which read every input port's hold short by its register's whole clock
# latency (first flat run on the routed build: -420.3 ps at FF).
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/rtu_top.$mode.sdc
# A further SDC, read after the mode's own; the fault run gives one that
# adds setup and hold uncertainty, so that both checks must fail.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

# The top's SDC has no SRAMs of its own. Inside the partitions their views are
# typical only, so they take 10% as in the partitions' own constraints.
set typical_only [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# A placed design has no clock tree yet, so its clocks are taken as ideal
# and the skew across the boundaries is not measured.
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc check_name {check} {
  return [expr {$check eq "max" ? "setup" : "hold"}]
}

source [file dirname [info script]]/crossing_skew.tcl

# whole design
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
note [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (clocks %s)" \
  $mode $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] \
  [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}] $::env(CLOCKS)]
# Either check fails on a negative worst slack, and on a design without a
# constrained path for it.
set slack_failures 0
foreach check {max min} wns [list $setup_wns $hold_wns] {
  set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    note [format "FAIL flat %s %s: no constrained %s path" $mode $corner [check_name $check]]
    incr slack_failures
    continue
  }
  note [format "  worst %s path from %s to %s" [check_name $check] \
    [get_full_name [launch_pin $worst]] [get_full_name [$worst pin]]]
  if {$wns < 0} {
    note [format "FAIL flat %s %s: %s WNS %.1f ps is negative" $mode $corner [check_name $check] \
      [expr {$wns * 1e12}]]
    incr slack_failures
  }
}

# Port budgets: the SDC counts them from the mean clock arrival of the
# design's registers, which flat are the partitions' registers as well as
# the top's. The two means show how far the flat budgets moved.
if {$::env(CLOCKS) eq "propagated"} {
  set flat_mean [mean_clock_arrival clk]
  set sum 0.0
  set count 0
  foreach inst [all_registers -edge_triggered -clock clk] {
    if {[regexp {^(u_slice[0-3]|u_node_cache)/} [get_full_name $inst]]} {
      continue
    }
    set arrival [clock_arrival $inst]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival * 1e12}]
      incr count
    }
  }
  note [format "  clk budgets count from %.1f ps, the mean over all %s registers; the top's own %d registers'\
    mean is %.1f ps" $flat_mean [llength [all_registers -edge_triggered -clock clk]] $count \
    [expr {$count ? $sum / $count : 0.0}]]
}

# Paths across each partition's boundary, into it and out of it. Skew is the
# capture register's clock arrival less the launch register's, on paths with
# a register at both ends.
set skew_failures 0
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_node_cache} {
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] */clk]
    if {![llength $pins]} {
      note "FAIL $instance has no $direction pins"
      incr skew_failures
      continue
    }
    set label [expr {$direction eq "input" ? "into $instance" : "out of $instance"}]
    foreach check {max min} {
      set ends [find_timing_paths -through [get_pins $pins] -path_delay $check \
                  -group_path_count $crossing_paths -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        note [format "%-22s %-5s no constrained path" $label [check_name $check]]
        continue
      }
      set worst [lindex $ends 0]
      note [format "%-22s %-5s worst %.1f ps from %s to %s" $label [check_name $check] \
        [expr {[$worst slack] * 1e12}] [get_full_name [launch_pin $worst]] [get_full_name [$worst pin]]]
      if {$::env(CLOCKS) ne "propagated"} {
        continue
      }
      lassign [crossing_skew $ends] pairs worst_skew skew_pair
      note [format "%-22s %-5s %d register pairs, largest skew %.1f ps%s" $label [check_name $check] \
        $pairs $worst_skew [expr {$skew_pair eq "" ? "" : " ([lindex $skew_pair 0] to [lindex $skew_pair 1])"}]]
      if {abs($worst_skew) > $skew_limit} {
        incr skew_failures
      }
    }
  }
}
close $report

if {$slack_failures || $skew_failures} {
  puts "flat timing $mode $corner: $slack_failures negative or missing worst slacks,\
    $skew_failures crossings over $skew_limit ps of skew or without pins"
  exit 1
}
puts "flat timing $mode $corner: done"
