# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set view_corner $::env(VIEW_CORNER)
source flow/slice/settings.tcl
set layout_corners [list $view_corner]
source flow/common/open_corners.tcl

read_db $stage_dir/final.odb
set views $stage_dir/views

read_spef $views/$design.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency > $views/clock_latency_[string tolower $view_corner].txt
# mean register arrival behind the clock pin, from which the port budgets count
set file [open $views/mean_arrival_[string tolower $view_corner].txt w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

write_timing_model -corner $view_corner -library_name ${design}_[string tolower $view_corner] \
    $views/${design}_[string tolower $view_corner].lib
