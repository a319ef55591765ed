# Clock arrival and skew on paths across a partition boundary

# The pins of a path run from its end back to the clock source, so the
# launch point is the last one that is not on the clock network.
proc launch_pin {end} {
  set launch ""
  foreach pin [[$end path] pins] {
    if {[sta::is_clock $pin]} {
      break
    }
    set launch $pin
  }
  return $launch
}

# late arrival of the rising clock at an instance's clock pin
proc clock_arrival {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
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
      return $latest
    }
  }
  return ""
}

# Register pairs on the given path ends: how many, the largest skew in ps
# (capture clock arrival less launch clock arrival), and that pair's
# instances. Ends from or to a port are left out, and so are clock-gating
# checks at a clock gate's enable: a gate is no register, and it sits at
# the root of its branch, so its clock comes early by design.
proc crossing_skew {ends} {
  set worst_skew 0.0
  set skew_pair {}
  set pairs 0
  foreach end $ends {
    set launch [launch_pin $end]
    if {$launch eq "" || [$launch is_top_level_port] || [$end is_output_delay] || ![$end is_check]} {
      continue
    }
    if {[string match ICG* [get_property [[$end pin] instance] ref_name]]} {
      continue
    }
    set launch_arrival [clock_arrival [$launch instance]]
    set capture_arrival [clock_arrival [[$end pin] instance]]
    if {$launch_arrival eq "" || $capture_arrival eq ""} {
      continue
    }
    set skew [expr {($capture_arrival - $launch_arrival) * 1e12}]
    incr pairs
    if {abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set skew_pair [list [get_full_name [$launch instance]] [get_full_name [[$end pin] instance]]]
    }
  }
  return [list $pairs $worst_skew $skew_pair]
}
