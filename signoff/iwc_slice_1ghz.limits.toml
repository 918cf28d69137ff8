# Ronaldsay-IWC slice, 1 GHz grade: release 1.1's slice at a 1.000 ns core clock in the same outline
kind = "block"
kit = "asap7"
cells = 44000                      # twice the slice estimate of 22,000 cells as placed, as in 1.x

[limits]
ir_drop_pct = 0.8                  # the slice's share of the 2.5% static drop per rail in this grade (1.x: 1.0)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000                  # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[power]
macro_mw.fakeram_256x128 = 3.53    # 3.0 mW at 850 MHz, scaled by the access rate
macro_mw.fakeram_32x46 = 0.71      # 0.6 mW at 850 MHz, scaled
macro_mw.fakeregfile_128x64 = 1.18 # 1.0 mW at 850 MHz, scaled

[[goal]]
figure = "die_area_um2"              # the 1.x outline (21,015 um2), or wider at the same height where 53% of the grade's routed cells needs it
min = 20800
max = 21700
