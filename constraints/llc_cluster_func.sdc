# times in ps, loads in fF
set period 1111
set mesh_delay 450

# clocks
create_clock -name clk -period $period [get_ports clk]
# the divider's register output is buffered before the clock mux, and the divided clock is defined on
# that buffer, since the tree builder fails on a generated clock at a register output.
create_generated_clock -name sample_clk -source [get_ports clk] -divide_by 8 \
    [get_pins -of_objects [get_cells *u_clock_divider*u_buffer] -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks {clk sample_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk sample_clk}]

# functional mode
# scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables, and the clock mux passes the divided clock to sample_clk
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sensor's views carry the data-sheet figures unchanged at every corner, so the macro is derated
# as a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */thermal_voltage_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */thermal_voltage_sensor]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# mesh ports, against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set mesh_inputs [get_ports {west_req_valid west_req_header* west_req_data* west_rsp_ready
    east_req_valid east_req_header* east_req_data* east_rsp_ready}]
set_input_delay {*}$outside -max $mesh_delay $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set mesh_outputs [get_ports {west_req_ready west_rsp_valid west_rsp_header* west_rsp_data*
    east_req_ready east_rsp_valid east_rsp_header* east_rsp_data*}]
set_output_delay {*}$outside -max $mesh_delay $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# scan and test ports
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $mesh_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $mesh_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n may change at any time and enters only the 2-flop synchronizer, so it has no hold check and
# is bounded to one period from the port to the first stage.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
