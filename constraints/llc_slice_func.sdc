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

# each port takes the delays of the first budget row that names it
set budgeted {}
foreach {interface direction share least crossing patterns} $port_budgets {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] ni $budgeted} {
            lappend ports $port
            lappend budgeted [get_full_name $port]
        }
    }
    if {![llength $ports]} {
        error "slice budgets: the row $interface names no port that an earlier row has not taken"
    }
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max [expr {$share * $period}] $ports
        set_input_delay {*}$outside -min $least $ports
    } else {
        set_output_delay {*}$outside -max [expr {$share * $period}] $ports
        set_output_delay {*}$outside -min $least $ports
    }
}
