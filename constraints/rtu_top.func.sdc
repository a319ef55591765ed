# rtu_top, functional mode (ps, fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# clk and reg_clk crossings
# The clocks are asynchronous. Every crossing passes a two-flop synchronizer or
# is held stable by the four-phase handshake, so it is bounded to one core
# period and not timed as a synchronous path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# scan enable
# The flow sets FLOW_SCAN_EN_FREE so that shift paths get hold repair there.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Scan enable is low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' views carry no slew limit on their pins, so the kit's
# 320 ps is set for the whole level. Without it, nets into the partitions
# were left unbuffered with 2.7 ns of slew.
set_max_transition 320 [current_design]

# budgets, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# west: ray intake
set ray_inputs [get_ports {ray_in_valid ray_in_id* ray_in_data*}]
set_input_delay {*}$outside -max 400 $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs
set_output_delay {*}$outside -max 400 [get_ports ray_in_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_in_ready]

# east: leaf requests, tmax updates and completions
set east_inputs [get_ports {leaf_ready* tmax_valid* tmax_ray_id* tmax_hit* tmax_value* done_ready}]
set_input_delay {*}$outside -max 450 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set east_outputs [get_ports {leaf_valid* leaf_ray_id* leaf_addr* leaf_tmax* tmax_ready* done_valid done_ray_id*}]
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# north: misses and fills
set north_inputs [get_ports {miss_ready fill_valid fill_line* fill_data*}]
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {miss_valid miss_line*}]
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south: register port
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -max 2000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -max 2000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# south: core reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# south: scan, chain 21 on reg_clk and the others on clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 400 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_input_delay {*}$register_side -max 400 [get_ports {scan_in[21]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$outside -max 400 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_output_delay {*}$register_side -max 400 [get_ports {scan_out[21]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[21]}]

# The partitions' chains (0 to 19) cross the die without a register and are
# gated with scan enable at both ends. The flow leaves scan enable free, so
# there their setup, which belongs to the shift mode, is not timed at 1 GHz.
# Hold is still checked. Sign-off holds scan enable low in this mode, which
# holds the gates' outputs at 0 and disables these paths without an
# exception.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set partition_scan_inputs {}
  set partition_scan_outputs {}
  for {set chain 0} {$chain < 20} {incr chain} {
    lappend partition_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend partition_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_false_path -setup -from $partition_scan_inputs
  set_false_path -setup -to $partition_scan_outputs
}

set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$register_side -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$register_side -min 0 -add_delay [get_ports scan_en]
