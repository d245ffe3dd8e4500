source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/place.odb
set clock_tree_built 0
read_flow_constraints
# functional mode, as in placement
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
source $::env(TOP_PLACE_HOOK)

set reports $stage_dir/cts_reports
file mkdir $reports

# one tree from the clk port for the top's registers, the slice clock pins and the divider, and one for
# sample_clk behind the clock mux
set clock_tree_options {}
source $::env(TOP_CTS_HOOK)
clock_tree_synthesis \
    -root_buf $clock_trunk_buffer \
    -tree_buf $clock_trunk_buffer \
    -buf_list $clock_leaf_buffer \
    -sink_clustering_buffer $clock_leaf_buffer \
    {*}$clock_tree_options

# port budgets move to the mean register arrival of the built tree
set clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency > $reports/clock_latency_before_repair.txt
report_clock_skew > $reports/clock_skew_before_repair.txt

# setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design

detailed_placement
check_placement
estimate_parasitics -placement

report_corners $reports
write_stage cts
