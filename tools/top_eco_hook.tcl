# routed tree of the top
# the tree builder balanced the tree to 54 ps and routing added more, so that the leaves in the die's
# middle reached their registers 43 to 69 ps after the mean, and the registers of the reset controller
# and the scan entries on them missed the port skew limit of sign-off (55.5 ps) by up to 9.6 ps. the
# tree is evened out again against the extracted wires, ahead of the routed repair; the early and late
# leaves, which are skewed on purpose, stay.
repair_clock_tree \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] \
    -extract_args [list -ext_model_file $rcx_rules]

# routed repair of the top
# rounds of setup and hold repair on extracted wires, each routed and extracted again and taken back
# when it loses. small gains count too, since the misses left after routing are narrow.
# the repair goes by the worst end, and the worst end of the routed top is a scan lockup latch that
# borrows and reads 0.0 ps, below the margin for good; with -close_reachable the repair goes on to close
# the other ends that are within reach of the margin.
set_opt_config -close_reachable 1
repair_routed_timing -rounds 6 -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
