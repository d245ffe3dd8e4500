# mesh port layers
# The mesh ports reach their ingress and egress registers across up to 450 um of the die, so their nets
# and the repeater chains that continue them are held to the upper signal layers, as the spine buses are.
proc port_chain {ports from to} {
    set nets [get_nets -quiet -of_objects $ports]
    set chain $nets
    while {[llength $nets] > 0} {
        set repeaters [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets -filter "direction == $from"] \
            -filter "ref_name =~ BUF*"]
        set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $repeaters -filter "direction == $to"]]
        set chain [concat $chain $nets]
    }
    return $chain
}

set port_nets [concat \
    [port_chain [get_ports -quiet {west_req_* east_req_* west_rsp_ready east_rsp_ready}] input output] \
    [port_chain [get_ports -quiet {west_req_ready east_req_ready west_rsp_valid west_rsp_header* west_rsp_data* \
        east_rsp_valid east_rsp_header* east_rsp_data*}] output input]]
set_net_routing -layers $bus_layers $port_nets
puts "port layers: [llength $port_nets] nets on $bus_layers"
