include = ["signoff/sfu.limits.toml", "signoff/sfu_bumps.toml"]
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

# Clock-domain crossings, as in doc/specification.rst, "Clock-domain crossings"
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_registers.stall_enable", "u_ring_registers.u_command_crossing.acknowledge", "u_ring_registers.u_command_crossing.request", "u_ring_registers.u_status_crossing.acknowledge", "u_ring_registers.u_status_crossing.request"]
reason = "four-phase request and acknowledge of the command and status crossings, and the droop stall enable, a level that changes only by a ring write; each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_ring_registers.clk_reset_copy_n"]
reason = "rst_n registered in the clk domain, then synchronized into ring_clk, where it tells the ring side that clk is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.u_status_crossing.held_status"]
to = ["u_ring_registers.u_status_crossing.snapshot"]
reason = "status held in the clk domain while the four-phase request is up and while rst_n is low; the ring side loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.u_command_crossing.held_kind", "u_ring_registers.u_command_crossing.held_select", "u_ring_registers.u_command_crossing.held_index", "u_ring_registers.u_command_crossing.held_data"]
to = ["u_ring_registers.u_command_crossing.command_kind", "u_ring_registers.u_command_crossing.command_select", "u_ring_registers.u_command_crossing.command_index", "u_ring_registers.u_command_crossing.command_data"]
reason = "table write or error clear held in the ring_clk domain while the four-phase request is up; the clk side loads it only on its synchronized request"

[[crossing]]
scheme = "other"
from = ["u_sensor.droop_alert"]
to = ["u_droop_capture.u_capture.q"]
reason = "the sensor's asynchronous droop alert sets a capture flop through its asynchronous set, and a two-stage sync_cell follows it; the synchronized alert clears the capture (doc/interface.rst, Droop alert). The synchroniser scheme takes the foreign signal only at a first stage's data pin, so this entry is not verified by structure; the bench's droop run drives alerts shorter than one clk period and alerts that end inside rst_n"
