kind = "block"
kit = "asap7"
cells = 26000

# the interrupt ECO on the kit-update top: every corner takes the project's
# extraction rules with 10% more wire capacitance on M2 to M7, given in its
# own entry of this name
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
# the block's 3% static drop, shared with the partitions' 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the result stream's 360 ps binds its ready input as well
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# phase of the divided clock, launched on core_clk
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cube_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one period for all hypotheses and 512 bins, at 4 lanes
[[goal]]
figure = "bench_period_cycles"
max = 8800

# the outline at RTL freeze: two rows of four partitions, 10 um channels and
# the spine, and the west and east strips
[[goal]]
figure = "die_area_um2"
max = 183902
