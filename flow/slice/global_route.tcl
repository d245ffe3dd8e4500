source flow/slice/settings.tcl
source flow/common/open_corners.tcl

read_db $stage_dir/cts.odb
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $max_routing_layer $top_routing_adjustment

set reports $stage_dir/global_route_reports
file mkdir $reports

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports
file rename -force $reports/slack.txt $reports/slack_before_repair.txt
check_antennas -report_file $reports/antennas.txt

# repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_corners $reports
write_stage global_route
