# routed repair of the top
# Rounds of setup and hold repair on extracted wires, each routed and extracted again and taken back
# when it loses. Small gains count too, since the misses left after routing are narrow.
# The repair goes by the worst end, and the worst end of the routed top is a scan lockup latch that
# borrows and reads 0.0 ps, below the margin for good; with -close_reachable the repair goes on to close
# the other ends that are within reach of the margin.
set_opt_config -close_reachable 1
repair_routed_timing -rounds 6 -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
