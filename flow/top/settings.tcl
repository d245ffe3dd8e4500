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
set port_register_density 0.25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_layer M7
set scan_chains 16

# power grid
set tap_distance 25
set rail_strap_width 0.12
set rail_strap_pitch 10.8
set strap_width 1.6
set strap_offset 2.4
set bump_pitch_x 30.24
set bump_pitch_y 32.4
set bump_size 15.0

# placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.45
set bus_layers M4-M7
set setup_target -55
