# Before fill in the final stage: a net named as an instance takes a
# suffix. The scan stitching gives each scan-out port buffer and its output
# net one name (scan_out_buffer_N); the netlist then declares a wire and an
# instance of that name, which Yosys does not read ("Failed to detect width
# for identifier"), and the SPEF reader takes the net's nodes for the
# buffer's pins (STA-1652). The wires stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set old_name [$net getName]
    $net rename ${old_name}_net
    utl::info FLW 9401 "Net $old_name renamed to [$net getName]."
    incr renamed
  }
}
utl::info FLW 9400 "$renamed nets renamed apart from instances."
