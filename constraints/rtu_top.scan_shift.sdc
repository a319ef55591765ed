# rtu_top, scan shift (ps, fF)

# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# clk and reg_clk crossings
# The clocks stay asynchronous during shift. Each chain has one clock, and the
# functional crossings are bounded to one core period as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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

# every port, against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# register port and chain 21 on reg_clk
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[21]}]
set_input_delay {*}$register_side -max 3000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[21]}]
set_output_delay {*}$register_side -max 3000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# everything else on clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
# The pattern is anchored: unanchored, rst_n also matched reg_rst_n, which
# then had two input delays (signoff's timing checks stopped on it).
set core_inputs [get_ports -regexp {^(ray_in_valid|ray_in_id.*|ray_in_data.*|leaf_ready.*|tmax_valid.*|tmax_ray_id.*|tmax_hit.*|tmax_value.*|done_ready|miss_ready|fill_.*|rst_n|scan_en)$}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$outside -max 3000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set core_outputs [get_ports -regexp {^(ray_in_ready|leaf_valid.*|leaf_ray_id.*|leaf_addr.*|leaf_tmax.*|tmax_ready.*|done_valid|done_ray_id.*|miss_valid|miss_line.*)$}]
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max 3000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
