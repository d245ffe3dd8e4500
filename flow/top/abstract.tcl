source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/final.odb
set views $::env(VIEWS_DIR)
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [concat [list $tap_cell] [fill_masters]] $views/$design.v
