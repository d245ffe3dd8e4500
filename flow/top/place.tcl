source flow/common/open_design.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $stage_dir/scan.odb
read_flow_constraints
set_wire_rc -signal -layer $signal_estimate_layer

# test_mode stays low in the layout. free, it would let the clock mux clock the sensor domain from clk,
# and the sensor's 1.6 ns output would be timed against the 1.111 ns period, which happens only in
# shift, at 10 ns.
set_case_analysis 0 [get_ports test_mode]
# scan_en is left free for its buffer tree and for hold in shift, but its setup counts only at the
# 10 ns shift clock, so the layout leaves it out.
set_false_path -setup -from [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# bus layers, set by the tool layer's hook
source $::env(TOP_PLACE_HOOK)
source $::env(TOP_REPAIR_HOOK)

# port buffers, then slew, capacitance and fanout, which builds the scan_en tree
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement
estimate_parasitics -placement

# setup is reported in the functional mode, with its case analysis back in force.
set_case_analysis 0 [get_ports scan_en]
set reports $stage_dir/place_reports
file mkdir $reports
write_placed_stage $reports
