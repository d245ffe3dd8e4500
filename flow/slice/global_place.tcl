source flow/common/open_design.tcl
source flow/slice/settings.tcl

read_db $stage_dir/pdn.odb
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

write_stage global_place
