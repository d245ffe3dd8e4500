# times in ps, loads in fF
set period 1111

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their functional enables
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram views are typical only, so their cells carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, shares of the period spent outside the slice
source /opt/signoff/sdc.tcl
source constraints/llc_slice_budgets.tcl
set outside [at_mean_arrival clk]

# request inputs from the ingress registers
set request_inputs [get_ports [dict get $budget_ports request]]
set_input_delay {*}$outside -max [expr {[dict get $top_share request] * $period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# request credits to the ingress counters
set credit_outputs [get_ports [dict get $budget_ports credit]]
set_output_delay {*}$outside -max [expr {[dict get $top_share credit] * $period}] $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# response bus to the egress registers
set response_outputs [get_ports [dict get $budget_ports response]]
set_output_delay {*}$outside -max [expr {[dict get $top_share response] * $period}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# arbiter requests to the grant registers at the spine centre
set arbiter_outputs [get_ports [dict get $budget_ports arbiter_request]]
set_output_delay {*}$outside -max [expr {[dict get $top_share arbiter_request] * $period}] $arbiter_outputs
set_output_delay {*}$outside -min 0 $arbiter_outputs

# the grant pins drive the request register and the wide output register directly, so the slice keeps the larger share
set grant_inputs [get_ports [dict get $budget_ports grant]]
set_input_delay {*}$outside -max [expr {[dict get $top_share grant] * $period}] $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs

# configuration and reset from the top
set control_inputs [get_ports [dict get $budget_ports configuration]]
set_input_delay {*}$outside -max [expr {[dict get $top_share configuration] * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# status to the configuration decoder
set status_outputs [get_ports [dict get $budget_ports status]]
set_output_delay {*}$outside -max [expr {[dict get $top_share status] * $period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan and test pins
set test_inputs [get_ports [dict get $budget_ports scan_in]]
set_input_delay {*}$outside -max [expr {[dict get $top_share scan_in] * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports [dict get $budget_ports scan_out]]
set_output_delay {*}$outside -max [expr {[dict get $top_share scan_out] * $period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
