set design llc_slice

# floorplan
set utilization 0.53
set utilization_tolerance 0.04
set aspect_ratio 1.2034
set core_margin 2.16
set channel_width 15.0
set channel_least 12.0
set macro_count 16
set row_gap 4.32
set macro_halo 1.0
set pin_edge bottom
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_chains 2

# power grid
set grid_pin_layer M6
set tap_distance 25

# placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.55
set setup_target -55
