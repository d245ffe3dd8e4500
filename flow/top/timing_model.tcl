# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set view_corner $::env(VIEW_CORNER)
source flow/top/settings.tcl
set layout_corners [list $view_corner]
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/final.odb
set views $::env(VIEWS_DIR)
set corner_name [string tolower $view_corner]

read_spef $views/${design}_$corner_name.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency > $views/clock_latency_$corner_name.txt

write_timing_model -corner $view_corner -library_name ${design}_$corner_name $views/${design}_$corner_name.lib
