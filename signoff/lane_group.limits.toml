# Lane-group partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 136000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# The group's share of the 2% static drop
[limits]
ir_drop_pct = 0.4

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }
