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

# Slice boundary budget, as revised once from the first flat run: the least
# delay of the table for every port, then each port group at its own delay.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ib_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.595]

[[timing.port]]
name = "ib_beat"
modes = ["func", "shift"]
input_ns = [0.0, 0.595]

[[timing.port]]
name = "ib_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ib_addr*"
modes = ["func", "shift"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = "ib_sig*"
modes = ["func", "shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "ib_credit"
modes = ["func", "shift"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "ob_req*"
modes = ["func", "shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ob_gnt*"
modes = ["func", "shift"]
input_ns = [0.0, 0.605]

[[timing.port]]
name = "ob_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = "ob_beat"
modes = ["func", "shift"]
output_ns = [0.0, 0.730]

[[timing.port]]
name = "ob_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ob_addr*"
modes = ["func", "shift"]
output_ns = [0.0, 0.775]

[[timing.port]]
name = "ob_sig*"
modes = ["func", "shift"]
output_ns = [0.0, 0.605]

[[timing.port]]
name = "ob_accept*"
modes = ["func", "shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "fb_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "fb_sig*"
modes = ["func", "shift"]
input_ns = [0.0, 0.665]

[[timing.port]]
name = "fb_used"
modes = ["func", "shift"]
input_ns = [0.0, 0.645]

[[timing.port]]
name = "fb_credit"
modes = ["func", "shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "cfg_predict_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "cfg_dead_thresh*"
modes = ["func", "shift"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "cfg_flush"
modes = ["func", "shift"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = "st_init_busy"
modes = ["func", "shift"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "st_flush_done"
modes = ["func", "shift"]
output_ns = [0.0, 0.595]

[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.860]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.790]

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
