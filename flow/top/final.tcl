source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/eco.odb

# supplies of the fill and every repair cell, and the sensor's own rails
global_connect
check_placement
foreach net_name {VDD VSS VDD_SENSOR VSS_SENSOR} {
    check_power_grid -net $net_name
}

write_stage final
