# one mode and corner a session: with several corners loaded, the fast view takes the slow clock-to-output
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
source flow/slice/settings.tcl
set layout_corners [list $view_corner]
source flow/common/open_corners.tcl
source flow/scripts/timing_view.tcl

read_db $stage_dir/final.odb
set views $stage_dir/views/handoff
file mkdir $views
set corner_name [string tolower $view_corner]

read_spef $stage_dir/views/$design.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's layout and sign-off read the views as written beside the abstract. The hand-off takes these,
# adjusted so that no arc is earlier than flat timing, and one set for each mode.
set name [expr {$view_mode eq "func" ? "${design}_$corner_name" : "${design}_${view_mode}_$corner_name"}]
write_timing_model -corner $view_corner -library_name $name $views/$name.lib
adjust_view $views/$name.lib [view_input_loads] [view_latency_bounds constraints/${design}_$view_mode.sdc]
