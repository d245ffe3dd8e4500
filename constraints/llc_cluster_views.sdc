# timing views of the routed top: the functional constraints with no driving cell on the ports.
# write_timing_model would count that cell into every arc, and chip integration drives the pins with its own cells.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/llc_cluster_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
