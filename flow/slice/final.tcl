source flow/slice/settings.tcl
source flow/common/open_corners.tcl

read_db $stage_dir/route.odb

# supplies of the fill and every repair cell
global_connect
check_placement

write_stage final
