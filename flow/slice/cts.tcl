source flow/slice/settings.tcl
source flow/common/open_corners.tcl

read_db $stage_dir/place.odb
set clock_tree_built 0
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set reports $stage_dir/cts_reports
file mkdir $reports

# one tree for the registers and the srams; the srams get their own leaf buffers, balanced with the registers
set clock_tree_options {}
source $::env(SLICE_CTS_HOOK)
clock_tree_synthesis \
    -root_buf $clock_trunk_buffer \
    -tree_buf $clock_trunk_buffer \
    -buf_list $clock_leaf_buffer \
    -sink_clustering_buffer $clock_leaf_buffer \
    {*}$clock_tree_options

# port budgets move to the mean register arrival of the built tree
set clock_tree_built 1
read_flow_constraints
repair_behind_tree $reports
