include = "signoff/lane_group.limits.toml"
design = "designs/lane_group.json"

[files]
synth = "build/lane_group/synth/lane_group.v"
def = "build/lane_group/results/asap7/lane_group/base/6_final.def"
gds = "build/lane_group/results/asap7/lane_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_group_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Partition port budgets, as set in constraints/lane_group_func.sdc
[[timing.port]]
name = "*"
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Macros of the top's RTL, which the bench runs around the group
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/sensor/thermal_droop_sensor.lef"
lib = { slow = "views/sensor/thermal_droop_sensor_slow.lib", typical = "views/sensor/thermal_droop_sensor_typical.lib", fast = "views/sensor/thermal_droop_sensor_fast.lib" }
model = ["sim/thermal_droop_sensor.sv"]
