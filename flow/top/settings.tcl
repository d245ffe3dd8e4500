set design llc_cluster

# views of the partition and the sensor
set slice_master llc_slice
set slice_lef build/llc_slice/views/llc_slice.lef
set slice_lib build/llc_slice/views/llc_slice_ss.lib
set sensor_master thermal_voltage_sensor
set sensor_lef views/thermal_voltage_sensor.lef
set sensor_lib views/thermal_voltage_sensor_ss.lib

# floorplan
set core_margin 2.16
set channel_width 12.0
set spine_height 90.0
set side_margin 10.0
set end_margin 5.0
set slice_halo 2.0
set row_min_width 14.0
set sensor_fraction 0.65
set sensor_halo 5.0
# only the registers that face the mesh pins are held to the port edges. holding every ingress and
# egress register there made about 7,000 nets cross each region's inner edge, where the spine has
# about 2,600 horizontal tracks.
set port_regions {west east}
set port_region_registers {ingress.port_ ingress.ready_q egress.rsp_ egress.head_valid}
set port_register_density 0.25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_layer M7
set scan_chains 16

# power grid
set tap_distance 25
set rail_strap_width 0.216
set rail_strap_pitch 5.4
set rail_stack_rows 5
set strap_width 1.6
set strap_offset 2.4
set bump_pitch_x 30.24
set bump_pitch_y 32.4
set bump_size 15.0
set m9_pairs_per_column 3
set slice_strap_width 1.7
set slice_strap_spacing 1.0
set slice_centre_width 0.544
set slice_centre_pitch 1.28
set slice_feed_pitch 15.12
set sensor_strap_width 2.0
set sensor_strap_spacing 1.0
set sensor_feed_offsets {-5.0 0.0 5.0}

# placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.45
set bus_layers M4-M7
# placement estimates take every signal wire as M5, the middle of the bus layers, since the long nets that
# the estimates buffer run there and the resistance of short nets hardly counts.
set signal_estimate_layer M5

# clock tree and repair
set layout_corners {SS FF}
# constraints that the layout reads after the top's own: the least delays of the slice budgets
set layout_constraints {constraints/llc_cluster_budgets.tcl}
set clock_wire_layer M5
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_skew_limit 25
set clock_slew_limit 55
set early_clock_registers {u_*_arbiter.grant* u_*_ingress.bus_*}
set early_clock_levels 3
set late_clock_registers {u_*_egress.buffer_* u_*_egress.rsp_data* u_*_egress.rsp_header*}
set late_clock_stages 1
set setup_margin 20
set hold_margin 15

# routing
set routing_adjustment 0.25

# repair on extracted routes
set eco_setup_margin 40
# hold margin of the routed repair: with 5 ps, a shift path at FF whose capture clock runs about 100 ps
# behind its launch read 3.7 ps short in flat timing, as the layout reads the tree about 6% faster
set eco_hold_margin 15
set fill_stems {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
