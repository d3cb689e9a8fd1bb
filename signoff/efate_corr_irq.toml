include = ["signoff/efate_corr_irq.limits.toml", "signoff/efate_corr.sources.toml"]
design = "designs/efate_corr_irq.json"
patience = 6

# the top's work folder, whose kit-update variant the interrupt ECO starts
# from and whose variant "irq" it writes, and the partition's kit-update
# layout and views
[vars]
work = "build/efate_corr"
partition = "build/corr_slice"
views = "build/corr_slice/views_kit"

[files]
synth = "build/irq/synth/results/asap7/efate_corr/irq/1_2_yosys.v"
odb = "$work/results/asap7/efate_corr/irq/6_final.odb"
gds = "$work/results/asap7/efate_corr/irq/6_final.gds"

# the kit-update top is the start: its outline, pins, pin order and
# placement stay. The new cells are not in the start, and the 37 released
# cells whose pins the patch moved to new nets (the response and skid
# registers' D logic, the next flop of the chain) and the released flops
# whose small nets were routed again keep their places
[frozen]
start = "$work/results/asap7/efate_corr/kit/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["irq", "axi_rdata[0]"]
reason = "irq is the interrupt ECO's new output, on a free M4 track of the west edge beside the read data pins; axi_rdata[0], the read data pin next to it, keeps its shape and now follows irq in the edge's order"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
# the kit's typical view without internal power, since power.macro_mw
# states the whole of the memory's power
lib = { slow = "build/macro_views/fakeram_256x64.lib", typical = "build/macro_views/fakeram_256x64.lib", fast = "build/macro_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
# the kit's typical view without internal power, since power.macro_mw
# states the whole of the memory's power
lib = { slow = "build/macro_views/fakeregfile_32x46.lib", typical = "build/macro_views/fakeregfile_32x46.lib", fast = "build/macro_views/fakeregfile_32x46.lib" }

[[macro]]
name = "corr_slice"
lef = "$views/corr_slice.lef"
gds = "$partition/results/asap7/corr_slice/kit/6_final.gds"
lib = { slow = "$views/corr_slice_SS.lib", typical = "$views/corr_slice_TT.lib", fast = "$views/corr_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/efate_corr_func.sdc", "eco/efate_corr_irq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efate_corr_shift.sdc", "eco/efate_corr_irq.sdc"]

# the interrupt output has the AXI4-Lite outputs' budget
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test pins, which the specification gives no budget
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the test clocks keep the mission budgets, of which 360 ps is the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the top's own flops join the chains after placement: each core chain runs
# through partitions 0 to 7, which the RTL connects, and then through them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after floorplan and stitched after global placement"

# the interface manual (AXI4-Lite port): registers are word-aligned, and
# the two low address bits are ignored
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is 32 bits wide at a word-aligned address; the interface manual has axi_awaddr[1:0] and axi_araddr[1:0] ignored"

# the specification's map word has bits 63:62 at 0
[[allow]]
what = "constant_output"
names = ["res_data[62]", "res_data[63]"]
reason = "bits 63:62 of a map word are 0 by the specification (Map word)"

# the two reset inputs: each region with a handshake output or a bus stage
# has its own synchronizer, asserted at once and released through two flops
# of the clock that it serves
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clock_reset.core_reset_sync.first_stage", "clock_reset.core_reset_sync.synchronized_reset_n", "clock_reset.register_reset_sync.first_stage", "clock_reset.register_reset_sync.synchronized_reset_n", "map_readout.reset_sync.first_stage", "map_readout.reset_sync.synchronized_reset_n"]
reason = "rst_n is asynchronous to both clocks; each of its three reset synchronizers (core_clk in the west strip, reg_clk in the west strip, core_clk in the east strip) asserts at once and releases after two flops of its own clock"

[[crossing]]
scheme = "reset"
from = ["bus_rst_n"]
to = ["cube_bus.stage[0].reset_sync.first_stage", "cube_bus.stage[0].reset_sync.synchronized_reset_n", "cube_bus.stage[1].reset_sync.first_stage", "cube_bus.stage[1].reset_sync.synchronized_reset_n", "cube_bus.stage[2].reset_sync.first_stage", "cube_bus.stage[2].reset_sync.synchronized_reset_n"]
reason = "bus_rst_n is asynchronous to bus_clk; the reset synchronizer of each of the three bus stages asserts at once and releases after two flops of bus_clk"

# the updated rules, which the interrupt ECO writes into its folder
[[corner]]
name = "SS"
rcx = "$work/irq/rc/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$work/irq/rc/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$work/irq/rc/rcx_patterns.rules"
