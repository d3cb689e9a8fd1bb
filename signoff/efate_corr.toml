include = "signoff/efate_corr.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/efate_corr/results/asap7/efate_corr/base/1_2_yosys.v"
odb = "build/efate_corr/results/asap7/efate_corr/base/6_final.odb"
gds = "build/efate_corr/results/asap7/efate_corr/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "corr_slice"
lef = "build/corr_slice/views/corr_slice.lef"
gds = "build/corr_slice/results/asap7/corr_slice/base/6_final.gds"
lib = { slow = "build/corr_slice/views/corr_slice_SS.lib", typical = "build/corr_slice/views/corr_slice_TT.lib", fast = "build/corr_slice/views/corr_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/efate_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efate_corr_shift.sdc"]
