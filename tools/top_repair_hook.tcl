# repair settings of the top
# The spine's long nets were buffered at about 1,000 ps/mm against some 370 ps/mm that their layers
# allow. The repairs now choose among every buffer size, give late long nets wider wires, price
# period higher against area, and run at high effort.
set_opt_config -disable_buffer_pruning 1 -wide_late_nets 4 -area_per_period 20
set_effort high
