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
insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -net [$pin_net getName] \
  -buffer_name clock_pin_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set loads [lmap iterm [$pin_net getITerms] { [$iterm getInst] getName }]
if {[llength $loads] != 1} {
  utl::error FLW 9224 "The clock pin drives [llength $loads] cells after its buffer went in: $loads"
}
utl::info FLW 9225 [format "Clock pin buffer %s at (%.2f, %.2f) drives the wire to the tree's root." \
  [lindex $loads 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
