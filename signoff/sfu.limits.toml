# Julgoldite-SFU top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 56000

[timing]
max_delay_ns = 0.709

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets, functional mode
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "credit_return"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The top's share of the 2% static drop
[limits]
ir_drop_pct = 1.6

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# Throughput: one vector every ceil(8 / LANES) cycles
[[goal]]
figure = "issue_efficiency"
value = "bench_vectors_per_cycle * bench_passes_per_vector"
min = 0.98

# Latency: at most 20 cycles, one more for each extra pass
[[goal]]
figure = "latency_excess_cycles"
value = "bench_latency_cycles - bench_passes_per_vector"
max = 19

# Droop alert to issue stall
[[goal]]
figure = "bench_droop_stall_cycles"
max = 5

# Outline at the starting utilization of 62%: 57,869 um2 of synthesized cells and macros
# over both levels at RTL freeze, divided by 0.62
[[goal]]
figure = "die_area_um2"
max = 93340
