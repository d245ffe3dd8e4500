source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/route.odb
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
source constraints/llc_cluster_eco.tcl
# the routed repair also times the slice pins at their shares of the period
set budget_shares 1
source constraints/llc_cluster_budgets.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set reports $stage_dir/eco_reports
file mkdir $reports

# repair on the extracted routes, set by the tool layer's hook
source $::env(TOP_ECO_HOOK)

extract_parasitics -ext_model_file $rcx_rules
report_corners $reports
write_stage eco
