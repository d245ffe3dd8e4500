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

# clock tree and repair
set layout_corners {SS FF}
set clock_wire_layer M5
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_skew_limit 25
set clock_slew_limit 55
set setup_margin 10
set hold_margin 15

# routing
set routing_adjustment 0.25
set fill_stems {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
