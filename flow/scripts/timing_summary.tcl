# Setup and hold of each corner, as lines of text
proc timing_summary {} {
  set lines {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lappend lines [format "failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $lines
}
