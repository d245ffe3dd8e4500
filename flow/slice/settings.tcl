set design llc_slice

# floorplan
set utilization 0.53
set utilization_tolerance 0.04
set aspect_ratio 1.2034
set core_margin 2.16
set channel_least 12.0
set pair_gap 0.1
set macro_count 16
set row_gap 10.8
# least channels between macro groups, west to east, widened by what a row without outer channels leaves
# the tag channel holds the 521 pins of each tag macro
set data_channels {12.0 12.0 12.0 12.0}
set middle_channels {44.0 12.0 12.0 12.0}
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
set place_density 0.50

# clock tree and repair
set layout_corners {SS FF}
set layout_constraints {}
set clock_wire_layer M5
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_skew_limit 25
set clock_slew_limit 55
set setup_margin 10
# hold keeps 10 ps for the step from estimates to extraction and 5 ps for the flat timing of the cluster
set hold_margin 15

# routing
set routing_adjustment 0.25
# M6 reaches no cell or macro pins, so it keeps a smaller reserve
set top_routing_adjustment 0.20
set fill_stems {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
