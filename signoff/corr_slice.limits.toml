kind = "block"
kit = "asap7"
cells = 48000

[limits]
# the block's 3% static drop, shared with the top's 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 6.0, fakeregfile_32x46 = 2.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# the outline at RTL freeze: 53% utilization of the frozen netlist on a 2:1 core
[[goal]]
figure = "die_area_um2"
max = 18364
