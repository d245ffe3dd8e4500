# timing views of the routed top: the constraints of one mode (VIEW_MODE, functional by default) with no
# driving cell on the ports. write_timing_model would count that cell into every arc, and chip integration
# drives the pins with its own cells.
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/llc_cluster_$view_mode.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
