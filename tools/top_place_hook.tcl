# spine bus layers
# the request broadcast, the grants and every net that leaves a slice cross up to 800 um of spine in one
# cycle, so they are held to the upper signal layers, whose resistance is a quarter to a half of M2's.
set bus_registers [get_cells {u_*_ingress.bus_* u_*_arbiter.grant*}]
set bus_drivers [get_pins -of_objects $bus_registers -filter "direction == output"]
set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "direction == output"]
set bus_nets [get_nets -of_objects [concat $bus_drivers $slice_outputs]]
set_net_routing -layers $bus_layers $bus_nets
puts "bus layers: [llength $bus_nets] nets on $bus_layers"
