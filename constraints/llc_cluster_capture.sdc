# times in ps, loads in fF
set period 10000
set port_delay 4000

# clock
# in test mode the clock mux passes clk to the sample_clk registers and the sensor, so no divided
# clock is defined and the paths between the sensor side and the clk registers are single-cycle paths on clk.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan capture
# scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]
# the clock mux passes clk to sample_clk
set_case_analysis 1 [get_ports test_mode]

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

# every port, against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
