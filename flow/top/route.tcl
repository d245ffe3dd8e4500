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

# the rows are filled ahead of the router, because the decap cells carry M1 shapes that it must see
set fill_cells {}
foreach flavor $flavors {
    foreach stem $fill_stems {
        lappend fill_cells ${stem}_ASAP7_75t_$flavor
    }
}
filler_placement -prefix FILLER_ $fill_cells
global_connect

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64
write_stage route

# the extraction drops the router's patches, so it follows the write
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/route.spef
read_spef $reports/route.spef
report_corners $reports
