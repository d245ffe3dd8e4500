# routed tree of the slice
# routing moves the clock arrivals by more than the tree builder allows for, so the tree is evened out
# again against the extracted wires, and the nets that this changes are routed again.
repair_clock_tree -max_skew $clock_skew_limit \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] \
    -extract_args [list -ext_model_file $rcx_rules]
