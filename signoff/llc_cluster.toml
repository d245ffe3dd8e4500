include = ["signoff/llc_cluster.limits.toml", "flow/top/bumps.toml"]
design = "designs/llc_cluster.json"
patience = 4

[files]
synth = "build/llc_cluster/synth.v"
def = "build/llc_cluster/final.def"
gds = "build/llc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_cluster_shift.sdc"]

# the capture cycle of a stuck-at pattern: the clock mux clocks the sample_clk registers and the sensor
# from clk, which neither of the other modes times
[[mode]]
name = "capture"
sdc = ["constraints/llc_cluster_capture.sdc"]
corners = ["SS", "FF"]

[[macro]]
name = "llc_slice"
lef = "build/llc_slice/views/llc_slice.lef"
gds = "build/llc_slice/final.gds"
lib = { slow = "build/llc_slice/views/llc_slice_ss.lib", typical = "build/llc_slice/views/llc_slice_tt.lib", fast = "build/llc_slice/views/llc_slice_ff.lib" }

[[macro]]
name = "thermal_voltage_sensor"
lef = "views/thermal_voltage_sensor.lef"
lib = { slow = "views/thermal_voltage_sensor_ss.lib", typical = "views/thermal_voltage_sensor_tt.lib", fast = "views/thermal_voltage_sensor_ff.lib" }
model = ["models/thermal_voltage_sensor.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, with entry and exit flops on scan_in and scan_out; the slices' scan inputs, which the RTL takes from the scan_in ports, are then driven through the entry flops, and a slice reads them only in shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the cluster reset is an outside pin, synchronized by two flops before it is stretched and distributed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on clk between each slice chain and the top's share, open while clk is low, so that the slice's later clock cannot race the top's first capture"

# scan capture clock, the shift clock's period; the locked limits give none for this mode
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port in scan capture, as in shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# planted faults: three of the sensor interface and one of the injection register's reset
[[fault]]
patch = "tests/faults/sensor_channel_at_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sensor_channel_on_flush.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sensor_flush_no_reissue.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/inject_slice_reset.patch"
fails = "bench"
