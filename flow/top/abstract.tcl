source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/final.odb
set views $::env(VIEWS_DIR)
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical_cells [list $tap_cell]
foreach flavor $flavors {
    foreach stem $fill_stems {
        lappend physical_cells ${stem}_ASAP7_75t_$flavor
    }
}
write_verilog -remove_cells $physical_cells $views/$design.v
