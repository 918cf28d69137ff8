023: final top layout, with M7 pairs on the slices' centre lines
=================================================================

The top was rebuilt from its power grid on the slice of run 019, with the
changes that runs 020 and 022 called for:

* Over each slice the top's M7 straps stand in VDD and VSS pairs 1.2 um apart,
  every 10.8 um, with one pair on the slice's centre line, where sign-off's
  drop analysis draws the slice's current (run 022). The slice grid's own
  stripes replace the core grid's M7 straps over the slices.
* A first build with those pairs alone left 88 V6 cut-spacing markers in the
  channel below pair 3, where the core grid's M6 and M7 pieces met the slice
  grid and two via arrays overlapped by 8 nm on one crossing. The slice grid
  now has a vertical halo of 1.6 um, which leaves the channels (2.97 um, no
  rows) to it alone.
* The ECO stage sizes up drivers whose slews are over the limit on sign-off's
  extraction with ``scan_en`` free, and buffers gates that an input port
  drives beside its hold buffer (run 022).

.. code-block:: text

   route: 0 markers after detailed routing
   finish: 0 router markers
   sign-off slack, finished layout   setup +104.5 ps (SS)   hold +7.8 ps (FF)
   eco: 15 ends behind input ports under 28.0 ps of hold at FF
   eco: 15 hold buffers added
   eco: 0 port buffers added
   eco: 0 drivers sized up for slew
   eco: 0 wiring faults
   eco: 0 router markers

This layout needed no port buffer and no resized driver: the worst
scan-enable slew is 295.6 ps on the flow's own extraction. Global routing
ended without overflow, with at most 33.0% of the spine's M5 tracks and
33.4% of its M7 tracks used, and utilization is 65.5%. The own checks pass:
scan shift through all nine chains, the top floorplan rules, and an SLVT
share of 17.7% (24,445 of 137,866 cells).

Flat timing on the final layouts
--------------------------------

Flat timing ran again on this layout with the slice of run 019, and wrote
``runs/flat/after`` and ``runs/flat/compare.csv`` anew. Every slice boundary
path is positive in all eight contexts, at SS and FF, in both modes. The least
boundary setup is +162.8 ps (``scan_in``, u_slice_2) and the least boundary
hold +25.3 ps (``ob_data``, u_slice_3), against +206.0 and +26.5 ps in run
013. Inside the slices the least hold is +9.2 ps flat (u_slice_6), against
+7.8 ps in the slice's own session.

The worst over both modes and all eight contexts, setup at SS and hold at FF,
in ps:

========== ====== ====== ================ ================ ===========
Port       Budget Budget Flat setup       Flat hold        Slice alone
           before after  before -> after  before -> after  setup after
========== ====== ====== ================ ================ ===========
scan_in    588    860    +206.0 -> +162.8 +112.2 -> +104.8 +93.5
rst_core_n 588    700    +217.2 -> +236.7 +217.9 -> +236.6 +121.8
scan_out   588    790    +276.5 -> +438.7 +70.7 -> +29.3   +143.2
ob_addr    588    775    +352.9 -> +368.5 +31.4 -> +26.6   +164.2
ob_beat    588    730    +441.9 -> +448.0 +52.4 -> +56.1   +233.4
ob_data    588    650    +564.0 -> +527.5 +26.5 -> +25.3   +238.7
ob_valid   588    690    +481.6 -> +502.5 +58.3 -> +50.5   +279.2
ob_accept  588    625    +622.5 -> +645.9 +63.6 -> +49.4   +322.7
ib_data    588    625    +623.1 -> +576.4 +44.2 -> +34.9   +332.3
fb_sig     588    665    +591.1 -> +601.1 +81.2 -> +64.1   +296.3
ib_credit  588    540    +825.9 -> +829.2 +42.1 -> +34.0   +417.8
ob_port    588    535    +787.2 -> +789.7 +43.4 -> +43.1   +376.9
========== ====== ====== ================ ================ ===========

The other 15 ports stay between +609 and +730 ps of setup and +27 and +74 ps
of hold. ``scan_en`` has no timed path. For ``ob_addr`` the top side now keeps
about 204 ps and the slice 164 ps; for ``scan_in`` the top keeps about 69 ps
and the slice 94 ps, where the rule planned 104 ps and 81 ps, because this
layout's path from the lockup latch of chain 2 is longer than that of run
013.

Run on commit e050c84.
