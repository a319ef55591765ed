# rtu_node_cache, functional mode (ps, fF)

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

# The SRAM views are typical only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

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

# slice requests and drop reports
set request_inputs [get_ports {req_valid* req_slot* req_line* rsp_drop*}]
set_input_delay {*}$outside -max 350 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 720 [get_ports req_credit*]
set_output_delay {*}$outside -min 0 [get_ports req_credit*]

# slice answers and wakes
set answer_outputs [get_ports {rsp_valid* rsp_status* rsp_slot* rsp_entry* rsp_gen* rsp_data* wake_*}]
set_output_delay {*}$outside -max 720 $answer_outputs
set_output_delay {*}$outside -min 0 $answer_outputs

# misses and fills
set_input_delay {*}$outside -max 350 [get_ports miss_credit]
set_input_delay {*}$outside -min 0 [get_ports miss_credit]
set miss_outputs [get_ports {miss_valid miss_line*}]
set_output_delay {*}$outside -max 720 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set fill_inputs [get_ports {fill_valid fill_line* fill_data*}]
set_input_delay {*}$outside -max 350 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# reset, invalidate and events
set control_inputs [get_ports {rst_n invalidate}]
set_input_delay {*}$outside -max 350 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 720 [get_ports miss_event]
set_output_delay {*}$outside -min 0 [get_ports miss_event]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 720 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
