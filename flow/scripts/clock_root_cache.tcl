# Node-cache clock root, sourced by cts.tcl in place of the stock tree call
# The cache's clock pin stands in the middle of its south edge and the
# tree's root buffers near the middle of the cache, 167 um north of it.
# Driven from the pin, that wire (41 fF) reached 439 ps of slew at the first
# root buffer's input at the slow corner in the routed cache, against a
# limit of 320 ps. The tree is built as the stock call builds it; then a
# buffer beside the pin drives the wire. The delay buffers that cts.tcl adds
# for the insertion target go among the loads of the pin's net, which is
# then this buffer alone, so they stand beside the pin as well.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CLOCK_TREE_BUFFER) -root_buf $::env(CLOCK_TREE_BUFFER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_term [$block findBTerm clk]
set pin_net [$pin_term getNet]
lassign [$pin_term getFirstPinLocation] found pin_x pin_y
if {!$found} {
  utl::error FLW 9223 "The clock pin has no placed shape."
}
# one row inside the core, above or below the pin's edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set y [expr {min(max($pin_y, [$core yMin] + $row_height), [$core yMax] - 2 * $row_height)}]
set master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set buffer [odb::dbInst_create $block $master clock_pin_buffer]
set wire [odb::dbNet_create $block clock_pin_buffer_net]
$wire setSigType CLOCK
foreach iterm [$pin_net getITerms] {
  $iterm disconnect
  $iterm connect $wire
}
[$buffer findITerm A] connect $pin_net
[$buffer findITerm Y] connect $wire
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
utl::info FLW 9224 [format "Clock pin buffer at (%.2f, %.2f) drives the wire to the tree's root (%d loads)." \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength [$wire getITerms]]]
