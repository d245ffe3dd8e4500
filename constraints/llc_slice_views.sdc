# timing views of the routed slice: the functional constraints with no driving cell on the ports.
# write_timing_model would count that cell into every arc, so the top, which drives the pins with its own cells,
# would see it twice.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/llc_slice_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
