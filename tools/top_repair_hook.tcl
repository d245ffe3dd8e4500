# repair settings of the top
# The spine's long nets were buffered at about 1,000 ps/mm against some 370 ps/mm that their layers
# allow. The repairs now choose among every buffer size, give late long nets wider wires, price
# period higher against area, and run at high effort. Every port keeps its own buffer, which the
# repairs at high effort otherwise take out where it does not pay.
set_opt_config -disable_buffer_pruning 1 -wide_late_nets 4 -area_per_period 20 -keep_port_buffers 1
set_effort high
