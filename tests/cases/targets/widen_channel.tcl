# A copy of the top's database with slice 0 moved 1 um west, so that its
# channel to the node cache is wider than the limit
# openroad -exit -no_init tests/cases/targets/widen_channel.tcl, with DB and WIDE

read_db $::env(DB)
set block [ord::get_db_block]
set slice [$block findInst u_slice0]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x - [$block getDbUnitsPerMicron]}] $y
write_db $::env(WIDE)
