source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/cts.odb
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
source $::env(TOP_PLACE_HOOK)
source $::env(TOP_REPAIR_HOOK)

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
