source flow/slice/settings.tcl
source flow/common/open_corners.tcl

read_db $stage_dir/cts.odb
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $max_routing_layer $top_routing_adjustment


route_globally_and_repair
