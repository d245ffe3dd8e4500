# additions of the routed repair of the top, after the functional constraints

# Reset hold of the shift mode. The layout is timed in the functional mode, whose constraints leave rst_n
# without a hold check (it enters only the reset synchronizer). The shift mode's constraints time it for
# hold against the mean register arrival, as every other input, so the routed repair does too.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# Setup of the test inputs. Port delays count from the register nearest the mean clock arrival. The
# layout's extraction reads the top's clock tree about 6% faster than sign-off's, so sign-off's mean sits
# 37 ps later at SS and an input has that much less time there (top of 93a2ae2: scan_in[6] read +15.1 ps
# in the layout and -30.5 ps at sign-off). The test inputs carry the hold padding that the late tree
# branches of their entry registers ask for at FF, so they are the ones left short; the routed repair
# counts them against a delay 60 ps longer (50 ps left scan_in[6] at -1.9 ps at sign-off once the
# tree was evened out).
set eco_input_margin 60
set_input_delay {*}[at_mean_arrival clk] -max [expr {$mesh_delay + $eco_input_margin}] [get_ports scan_in*]

# Load of the test and reset inputs. These nets run about 200 um from the die's top edge to the spine.
# With the tree evened out, the routed repair left scan_in[6] beside rst_n over most of that length, and
# sign-off read 37.5 fF on rst_n and a slew of 0.385 ns at its load (limit 0.32 ns). The routed repair
# counts their load against 20 fF. It did not buffer them (the rounds that tried lost more than they won
# and were taken back), but it weighed its rounds with these loads counted, and sign-off then read every
# slew within its limit (the trial top in the record Top, timing closure, section Port skew).
set_max_capacitance 20 [get_ports {rst_n scan_in*}]
