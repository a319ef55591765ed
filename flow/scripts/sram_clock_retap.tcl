# SRAM clock taps on the routed database, sourced by route_repair.tcl with
# the extracted parasitics loaded.
#
# The tree step hangs each SRAM's clock buffer on a net of the register tree
# by its arrival estimated from placement, and the routed tree comes out
# otherwise: on the routed node cache of the hold build, bank 0 to 2's
# low-half SRAMs were clocked at 462 to 483 ps at SS, against 527 to 626 ps
# at the register leaves, and missed setup on their inputs by up to 40.0 ps
# while their outputs had over 700 ps to spare. Here an SRAM whose inputs
# miss ROUTE_REPAIR_SRAM_SETUP gets buffers ahead of its own clock buffer,
# each counted at ROUTE_REPAIR_SRAM_STAGE, as many as its outputs allow and
# its hold at the fast corner allows down to ROUTE_REPAIR_SRAM_HOLD. The
# nets of the tree within reach of those SRAMs were either about as early
# or 80 to 120 ps later, too coarse a step to move them onto.

proc worst_slack {args} {
  set slack inf
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set sram_iterm [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
  }] 0]
  set sram [[$sram_iterm getInst] getName]
  set escaped [string map {[ \\[ ] \\]} $sram]
  set clock_pin [get_pins $escaped/[[$sram_iterm getMTerm] getName]]
  set inputs [get_pins -filter "direction==input" $escaped/*]
  set setup_in [worst_slack -path_delay max -corner slow -to $inputs]
  if {$setup_in >= $::env(ROUTE_REPAIR_SRAM_SETUP)} {
    continue
  }
  set setup_out [worst_slack -path_delay max -corner slow -from $clock_pin]
  set hold_in [worst_slack -path_delay min -corner fast -to $inputs]
  set now [get_property $clock_pin arrival_max_rise]

  # The fast corner's clock moves by its share of the slow one's. Hold may
  # end below zero, down to ROUTE_REPAIR_SRAM_HOLD, for the hold repair
  # that follows.
  set share [expr {[get_property $clock_pin arrival_min_rise] / $now}]
  set need [expr {$::env(ROUTE_REPAIR_SRAM_SETUP) - $setup_in}]
  set most [expr {min($setup_out - $::env(ROUTE_REPAIR_SRAM_SETUP), ($hold_in - $::env(ROUTE_REPAIR_SRAM_HOLD)) / $share)}]
  set count [expr {min(int(round($need / $::env(ROUTE_REPAIR_SRAM_STAGE))), int($most / $::env(ROUTE_REPAIR_SRAM_STAGE)))}]
  set text [format "%s: clock %.1f ps, setup %.1f ps in, %.1f ps out, hold %.1f ps at FF" \
    $sram $now $setup_in $setup_out $hold_in]
  if {$count < 1} {
    line "  $text, left"
    continue
  }

  # buffers in a row ahead of the SRAM's own, at its place
  set master [$buffer getMaster]
  lassign [$buffer getLocation] x y
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    set name [$buffer getName]_delay_$stage
    set extra [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$extra findITerm A] connect $input
    [$extra findITerm Y] connect $output
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    set input $output
  }
  [$buffer findITerm A] connect $input
  line [format "  %s, %d buffers ahead of its own for %.1f ps needed" $text $count $need]
}
