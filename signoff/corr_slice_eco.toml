include = ["signoff/corr_slice_eco.limits.toml", "signoff/corr_slice.sources.toml"]
design = "designs/corr_slice.json"
patience = 3

# the partition's work folder, whose closed variant the kit-update ECO
# starts from and whose variant "kit" it writes
[vars]
work = "build/corr_slice"

[files]
synth = "$work/results/asap7/corr_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/corr_slice/kit/6_final.odb"
gds = "$work/results/asap7/corr_slice/kit/6_final.gds"

[frozen]
start = "$work/results/asap7/corr_slice/closed/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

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

[[mode]]
name = "func"
sdc = ["constraints/corr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_slice_shift.sdc"]

# the partition's own budgets, derived in the specification from the top's
# distances: 600 ps outside each pin flop
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the chains are stitched by location after placement; in the RTL the scan
# outputs are tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# the updated rules, which the ECO writes into the work folder
[[corner]]
name = "SS"
rcx = "$work/kit/rc/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$work/kit/rc/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$work/kit/rc/rcx_patterns.rules"
