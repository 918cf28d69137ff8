# Ronaldsay-IWC slice: the specification's limits for one hardened slice
kind = "block"
kit = "asap7"
cells = 44000                      # twice the slice estimate of 22,000 cells as placed

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 2.5% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_32x46 = 0.6
macro_mw.fakeregfile_128x64 = 1.0

[[goal]]
figure = "die_area_um2"              # the outline that 53% utilization gives, 114.966 x 182.790 um, fixed at RTL freeze
min = 20800
max = 21250
