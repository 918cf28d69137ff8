# ECO 2 on the 1 GHz grade (release 1.4): the core's register error and read
# data held through a core reset, made on the grade top's final database. The
# grade's locked limits; the design is the grade's copy of the sources with
# ECO 2's patches (make grade-eco2-sources), and the layout is the ECO stage's
# (make grade-eco2-final). The levels check reads the grade slice's own
# sign-off run.
include = ["signoff/iwc_top_1ghz.limits.toml", "flow/iwc_top/power_sources.toml", "flow/iwc_1ghz_eco2/frozen.toml"]
design = "$src/iwc_top.json"
patience = 3

[vars]
src = "build/1ghz_eco2/src"
layout = "build/iwc_top_1ghz_eco2/final"
views = "build/iwc_slice_1ghz/final"
slow = "SS"
typical = "TT"
fast = "FF"

[files]
synth = "build/iwc_top_1ghz_eco2_synth/iwc_top.v"
def = "$layout/iwc_top.def"
gds = "$layout/iwc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/iwc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/iwc_top_shift.sdc"]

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
gds = "build/iwc_slice_1ghz/final/iwc_slice.gds"
report = "build/signoff/iwc_slice_1ghz/report.json"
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

# Scan ports in the functional mode. The chains of clk_core get half the
# grade's core period, and the chain of clk_reg that of the register port.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first global placement; the stitching drives each slice's scan inputs, which the RTL ties to 0, and a slice reads them only while scan_en is 1 (its own equivalence run holds scan_en at 0), so they are held at the RTL's 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters a slice, open while the clock is low so that each bit is held for half a cycle across the boundary"

[[allow]]
what = "unread_input"
names = ["fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]", "fb_data[56]", "fb_data[57]", "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]", "fb_data[62]", "fb_data[63]"]
reason = "feedback bits 63:52 are reserved and ignored, as the interface specification says"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in these write data bits (CONTROL uses bits 7:4 and 0, FLUSH bit 0)"

# REGISTER PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req", "u_reg_core.core_ack", "u_flush.core_busy"]
reason = "the four-phase request and acknowledge and the core's busy flag, each a level held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_index", "u_reg_port.core_write", "u_reg_port.core_wdata"]
reason = "address, direction and write data are held while the request is high, and the core reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata", "u_reg_core.core_err"]
reason = "read data and error change only when the core serves a request and have no reset, so they hold from one serve until the next, through a core reset too; the register side takes them once the synchronized acknowledge of that serve is seen, and the next serve needs its next request"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_sync_rst_core.u_first_stage"]
modes = ["func"]
reason = "the core reset pin, asynchronous at the pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_sync_rst_reg.u_first_stage"]
modes = ["func"]
reason = "the register port reset pin, asynchronous at the pin, into its two-flop synchronizer"

# FROZEN
# The ECO starts from the grade's final top and keeps its ports, pins, pin
# order, outline, placement and clock tree.
[frozen]
start = "build/iwc_top_1ghz/final/iwc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
# Derived in the specification, section "ECO 2 on the 1 GHz grade", from the
# synthesized delta.
[[goal]]
figure = "cells_added"
min = 195
max = 214

[[goal]]
figure = "cells_removed"
min = 154
max = 192

[[goal]]
figure = "cells_moved"
max = 0
