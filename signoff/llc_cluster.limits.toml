kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top
cells = 28000

# top share of the 3% static drop per core rail, and the sensor rail limit
[limits]
ir_drop_pct = 2.0

# top layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sensor draws 2 mA at 0.7 V
[power.macro_mw]
thermal_voltage_sensor = 1.4

# sensor sample clock
[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 8.889
uncertainty_ns = [0.008, 0.030]

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# mesh and scan ports in functional mode
[[timing.port]]
name = ["west_*", "east_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# uncontended hit latency
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# request beats per port
[[goal]]
figure = "bench_port_beats_per_1000_cycles"
min = 1000

# lookups per saturated slice
[[goal]]
figure = "bench_slice_lookups_per_1000_cycles"
min = 500

# outline from the slices, spine and channels, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 464150
