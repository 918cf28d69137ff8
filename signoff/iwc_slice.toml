include = "signoff/iwc_slice.limits.toml"
design = "designs/iwc_slice.json"

[files]
synth = "build/iwc_slice/synth/iwc_slice.v"
def = "build/iwc_slice/final/iwc_slice.def"
gds = "build/iwc_slice/final/iwc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/iwc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwc_slice_shift.sdc"]

# Slice boundary budget, first split: half the period on each side of the
# boundary, from the mean clock arrival, the same for all eight instances.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first global placement"
