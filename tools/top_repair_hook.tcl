# repair settings of the top
# the spine's long nets were buffered at about 1,000 ps/mm against some 370 ps/mm that their layers
# allow. the repairs now choose among every buffer size, give late long nets wider wires, price
# period higher against area, and run at high effort. every port keeps its own buffer, which the
# repairs at high effort otherwise take out where it does not pay.
set_opt_config -disable_buffer_pruning 1 -wide_late_nets 4 -area_per_period 20 -keep_port_buffers 1
set_effort high
# the tool's own cures against crosstalk buffer the spine's nets wherever they run over the slices
# (one buffer every 40 to 56 um on the clean run at 17cc4f7, 800 to 1,060 ps/mm); no limit of the
# specification asks for them. off, global route repair of that run's tree placed 456 buffers in place
# of 6,502 and left -32.8 ps in place of -52.7 ps at SS.
set_signoff_parts -noise_cures 0
