source flow/common/open_design.tcl
source flow/slice/settings.tcl

read_db $stage_dir/scan.odb
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set reports $stage_dir/place_reports
file mkdir $reports

# port buffers, then slew, capacitance and fanout, which builds the scan_en tree
estimate_parasitics -placement
buffer_ports
# sign-off wants a buffer at every port, and the setup repair would take out those of the request inputs
# that the budgets leave short, so the nets between the input ports and their buffers are kept as they are
set_dont_touch [get_nets -of_objects [get_ports * -filter "direction == input && name != clk"]]
repair_design
report_wns > $reports/wns_before_repair.txt
report_tns > $reports/tns_before_repair.txt
repair_timing -setup

detailed_placement
check_placement
estimate_parasitics -placement

write_placed_stage $reports
