source flow/slice/settings.tcl
source flow/common/open_corners.tcl

read_db $stage_dir/final.odb
set views $stage_dir/views
file mkdir $views

# supply pins stay on the M6 straps of the grid, signal pins on the spine edge
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [concat [list $tap_cell] [fill_masters]] $views/$design.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $views/$design.spef
