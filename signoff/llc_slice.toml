include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

[files]
synth = "build/llc_slice/synth.v"
def = "build/llc_slice/final.def"
gds = "build/llc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice_shift.sdc"]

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# grant pins load the request and response output registers on the next edge, so the top
# keeps its share of these to 30% of the period
[[timing.port]]
name = ["rsp_west_grant", "rsp_east_grant"]
modes = ["func"]
input_ns = [0.0, 0.3333]

[[timing.port]]
name = ["rsp_west_grant", "rsp_east_grant"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# every other port: the top spends 60% of the period on the crossing
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the bench runs the whole cluster, so the sensor's model is needed here too
[[macro]]
name = "thermal_voltage_sensor"
lef = "views/thermal_voltage_sensor.lef"
lib = { slow = "views/thermal_voltage_sensor_ss.lib", typical = "views/thermal_voltage_sensor_tt.lib", fast = "views/thermal_voltage_sensor_ff.lib" }
model = ["models/thermal_voltage_sensor.sv"]

[[allow]]
what = "unread_input"
names = ["west_req_header[0]", "west_req_header[1]", "west_req_header[2]", "west_req_header[3]", "west_req_header[4]", "west_req_header[5]", "east_req_header[0]", "east_req_header[1]", "east_req_header[2]", "east_req_header[3]", "east_req_header[4]", "east_req_header[5]"]
reason = "address [5:0] is the byte offset within a 64-byte line, which a cache that moves whole lines never reads"
