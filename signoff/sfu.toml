include = "signoff/sfu.limits.toml"
design = "design.json"

[files]
synth = "build/sfu/synth/sfu.v"
def = "build/sfu/results/asap7/sfu/base/6_final.def"
gds = "build/sfu/results/asap7/sfu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "lane_group"
lef = "build/lane_group/results/lane_group.lef"
gds = "build/lane_group/results/asap7/lane_group/base/6_final.gds"
lib = { slow = "build/lane_group/results/lane_group_slow.lib", typical = "build/lane_group/results/lane_group_typical.lib", fast = "build/lane_group/results/lane_group_fast.lib" }

[[macro]]
name = "thermal_droop_sensor"
lef = "views/sensor/thermal_droop_sensor.lef"
lib = { slow = "views/sensor/thermal_droop_sensor_slow.lib", typical = "views/sensor/thermal_droop_sensor_typical.lib", fast = "views/sensor/thermal_droop_sensor_fast.lib" }
model = ["sim/thermal_droop_sensor.sv"]

[power]
macro_mw = { thermal_droop_sensor = 0.3 }
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Budgets of the ports that the specification leaves to the project, as set in constraints/
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.32]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in[40]"
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_out[40]"
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "credit_return"
modes = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]
