# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set view_corner $::env(VIEW_CORNER)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
source flow/top/settings.tcl
set layout_corners [list $view_corner]
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl
source flow/scripts/timing_view.tcl

read_db $stage_dir/final.odb
set views $::env(VIEWS_DIR)
set corner_name [string tolower $view_corner]

read_spef $views/${design}_$corner_name.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# functional views keep their names, other modes add theirs
set name [expr {$view_mode eq "func" ? "${design}_$corner_name" : "${design}_${view_mode}_$corner_name"}]
if {$view_mode eq "func"} {
    report_clock_latency > $views/clock_latency_$corner_name.txt
}

write_timing_model -corner $view_corner -library_name $name $views/$name.lib
adjust_view $views/$name.lib [view_input_loads] [view_latency_bounds constraints/${design}_$view_mode.sdc]
