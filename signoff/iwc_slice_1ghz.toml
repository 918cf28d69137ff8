# The slice of the 1 GHz grade: release 1.1's slice (that of 1.0) built anew
# at a 1.000 ns core clock in its own folders. The design is the grade's copy
# of the sources that make lays under build/1ghz/src (make grade-sources),
# and the port budget is the grade's own table, which make grade-constraints
# writes from constraints/1ghz/iwc_slice_budget.tcl.
include = ["signoff/iwc_slice_1ghz.limits.toml", "signoff/iwc_slice_1ghz.budget.toml"]
design = "build/1ghz/src/iwc_slice.json"

[files]
synth = "build/iwc_slice_1ghz/synth/iwc_slice.v"
def = "build/iwc_slice_1ghz/final/iwc_slice.def"
gds = "build/iwc_slice_1ghz/final/iwc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/iwc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/iwc_slice_shift.sdc"]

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
