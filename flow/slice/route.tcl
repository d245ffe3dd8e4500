source flow/slice/settings.tcl
source flow/common/open_corners.tcl

read_db $stage_dir/global_route.odb
read_flow_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set reports $stage_dir/route_reports
file mkdir $reports

fill_and_route $reports
source $::env(SLICE_ROUTE_HOOK)
write_routed_stage $reports
