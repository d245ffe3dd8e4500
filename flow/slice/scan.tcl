source flow/common/open_design.tcl
source flow/slice/settings.tcl

read_db $stage_dir/global_place.odb
read_flow_constraints
source flow/common/scan_stitch.tcl
require_constrained $stage_dir/scan_constraints.txt

write_stage scan
