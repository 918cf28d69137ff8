include = ["signoff/iwc_top.limits.toml", "flow/iwc_top/power_sources.toml"]
design = "designs/iwc_top.json"
patience = 3

# The slice's views: its final ones, or for an early check the abstract of
# the placed slice (-D views=build/iwc_slice/abstract -D slow=ss -D typical=tt -D fast=ff).
[vars]
views = "build/iwc_slice/final"
slow = "SS"
typical = "TT"
fast = "FF"

[files]
synth = "build/iwc_top_synth/iwc_top.v"
def = "build/iwc_top/final/iwc_top.def"
gds = "build/iwc_top/final/iwc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/iwc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwc_top_shift.sdc"]

# Clocks and resets come from the hub's clock and reset buffers.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in mode shift, at the scan tester's budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "iwc_slice"
lef = "$views/iwc_slice.lef"
gds = "build/iwc_slice/final/iwc_slice.gds"
lib = { slow = "$views/iwc_slice_$slow.lib", typical = "$views/iwc_slice_$typical.lib", fast = "$views/iwc_slice_$fast.lib" }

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
