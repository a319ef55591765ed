# rtu_slice, functional mode (ps, fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAM and register file views are typical only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Partition budgets count from the registers' mean clock arrival. An input
# gets 250 ps of driver and 100 ps of channel (350 ps). An output gets
# 1000 - 30 - 250 = 720 ps, so that after the 30 ps uncertainty its driver
# has its 250 ps share; the channel's 100 ps and the receiver's 650 ps lie
# outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# cache port
set cache_inputs [get_ports {node_req_credit node_rsp_valid node_rsp_status* node_rsp_slot* node_rsp_entry* node_rsp_gen node_rsp_data* wake_*}]
set_input_delay {*}$outside -max 350 $cache_inputs
set_input_delay {*}$outside -min 0 $cache_inputs
set cache_outputs [get_ports {node_req_valid node_req_slot* node_req_line* node_rsp_drop}]
set_output_delay {*}$outside -max 720 $cache_outputs
set_output_delay {*}$outside -min 0 $cache_outputs

# ray intake
set intake_inputs [get_ports {ray_valid ray_id* ray_data*}]
set_input_delay {*}$outside -max 350 $intake_inputs
set_input_delay {*}$outside -min 0 $intake_inputs
set_output_delay {*}$outside -max 720 [get_ports ray_credit]
set_output_delay {*}$outside -min 0 [get_ports ray_credit]

# leaf requests
set_input_delay {*}$outside -max 350 [get_ports leaf_credit]
set_input_delay {*}$outside -min 0 [get_ports leaf_credit]
set leaf_outputs [get_ports {leaf_valid leaf_ray_id* leaf_addr* leaf_tmax*}]
set_output_delay {*}$outside -max 720 $leaf_outputs
set_output_delay {*}$outside -min 0 $leaf_outputs

# tmax updates
set update_inputs [get_ports {update_valid* update_ray_id* update_hit* update_tmax*}]
set_input_delay {*}$outside -max 350 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 720 [get_ports update_room]
set_output_delay {*}$outside -min 0 [get_ports update_room]

# completions
set_input_delay {*}$outside -max 350 [get_ports done_credit]
set_input_delay {*}$outside -min 0 [get_ports done_credit]
set done_outputs [get_ports {done_valid done_ray_id*}]
set_output_delay {*}$outside -max 720 $done_outputs
set_output_delay {*}$outside -min 0 $done_outputs

# reset, configuration and events
set control_inputs [get_ports {rst_n root_line*}]
set_input_delay {*}$outside -max 350 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set event_outputs [get_ports {visit_event depth_error}]
set_output_delay {*}$outside -max 720 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 720 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
