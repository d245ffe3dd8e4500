source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/global_route.odb
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set reports $stage_dir/route_reports
file mkdir $reports

fill_and_route $reports
write_routed_stage $reports
