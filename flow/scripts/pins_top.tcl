# Top pins: ray intake west, leaves, updates and completions east, misses and
# fills north above the node cache's own pins, register port, clocks, resets
# and scan south

source $::env(SCRIPTS)/pins.tcl
set width [expr {$::env(STRIP_WEST) + 2 * $::env(SLICE_WIDTH) + 2 * $::env(CHANNEL_X) + $::env(CACHE_WIDTH) + $::env(STRIP_EAST)}]
set height [expr {$::env(STRIP_SOUTH) + $::env(CACHE_HEIGHT) + $::env(STRIP_NORTH)}]

# West pins are centered. East pins start at the south strip, which carries
# leaves and completions from slices 0 and 1 eastward to the lanes.
set ray_pins [ports_bits {ray_in_ready ray_in_valid ray_in_id ray_in_data}]
place_edge $ray_pins west [centered_start $ray_pins [expr {$height / 2}]]
set east_pins [ports_bits {leaf_valid leaf_ready leaf_ray_id leaf_addr leaf_tmax
  tmax_valid tmax_ready tmax_ray_id tmax_hit tmax_value done_valid done_ready done_ray_id}]

# The east pins stand three steps apart. At one step the leaf lanes packed
# into the south-east corner and global route overflowed there, and at two
# steps the detailed router left 296 markers beside the lowest pins, in the
# east strip's corner, and took M8 there (full top run of the third pass).
set position [expr {$::env(STRIP_SOUTH) - 12.0}]
foreach pin $east_pins {
  place_edge [list $pin] east $position
  set position [expr {$position + 3 * $::pin_step}]
}

# north, in the node cache's order and centered on it, so that each fill bit
# runs straight down to its cache pin
set fill_bits [port_bits fill_data]
set half [expr {[llength $fill_bits] / 2}]
set north_pins [concat [lrange $fill_bits 0 [expr {$half - 1}]] \
  [ports_bits {fill_valid fill_line miss_valid miss_line miss_ready}] \
  [lrange $fill_bits $half end]]
set cache_middle [expr {$::env(STRIP_WEST) + $::env(SLICE_WIDTH) + $::env(CHANNEL_X) + $::env(CACHE_WIDTH) / 2}]
place_edge $north_pins north [centered_start $north_pins $cache_middle]

# south: core clock in the middle
set south_pins [ports_bits {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  scan_en scan_in rst_n clk scan_out}]
set clock_index [lsearch -exact $south_pins clk]
place_edge $south_pins south [expr {$width / 2 - $clock_index * $::pin_step}]

check_pins_placed
