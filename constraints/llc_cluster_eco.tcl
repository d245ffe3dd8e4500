# reset hold of the shift mode
# the functional constraints leave rst_n without a hold check, so the routed repair takes the shift
# mode's hold against the mean register arrival, as sign-off does
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# test input setup
# the layout reads the top's tree about 6% faster than sign-off, whose mean arrival then sits about
# 37 ps later at SS. the test inputs carry hold padding for the late branches of their entry registers,
# so they are counted 60 ps short (Top, timing closure, section Port skew).
set eco_input_margin 60
set_input_delay {*}[at_mean_arrival clk] -max [expr {$mesh_delay + $eco_input_margin}] [get_ports scan_in*]

# test and reset input load
# these nets run side by side for about 200 um from the top edge to the spine, where sign-off read a
# slew over its 0.32 ns limit on rst_n, so the routed repair counts their load against 20 fF
set_max_capacitance 20 [get_ports {rst_n scan_in*}]
