# hand-off timing views of the routed slice: the constraints of one mode (VIEW_MODE) with no driving cell
# on the ports. write_timing_model would count that cell into every arc, so the top, which drives the pins
# with its own cells, would see it twice.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/llc_slice_$::env(VIEW_MODE).sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
