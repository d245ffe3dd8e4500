source flow/common/open_design.tcl
source flow/slice/settings.tcl

read_verilog $stage_dir/synth.v
link_design $design
read_flow_constraints
set_dont_use $dont_use_cells

# outline from the synthesized area
source $stage_dir/floorplan_size.tcl
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_script

source flow/slice/macros.tcl

# pins on the spine edge
source $stage_dir/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/common/scan_swap.tcl

write_stage floorplan
