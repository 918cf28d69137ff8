017: first whole sign-off run of the top
========================================

The routed top of run 015 (before the hold ECO of run 016), with the eight
slices read by their signed-off views and GDS, went through the whole
sign-off run in both modes at SS, TT and FF, from a copy of its final folder
so that the flow could go on. The run was stopped after 40 minutes in DRC,
with 114 of the 605 windows that the deck draws at this size done, because
the rest would have taken about three hours more. DRC, clocks, sdc,
constrained, exceptions, levels, goals and record were therefore not judged.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 921 s
   FAIL  equiv        5 of 6 items passed, 1073 s
           fail macros: 16 of 2672 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[1], ...
   FAIL  rtl          5 of 6 items passed, 1206 s
   PASS  power        4 of 4 items passed, 1398 s
           note: each iwc_slice counts with the 57.09 mW of its own run
   FAIL  slack        34 of 36 items passed, 1540 s
           fail hold/func/FF: -0.001263 ns (at least 0), scan_in[1] to u_steering.lane0_line[306]$_DFF_P_/SI
   ERROR routing      5 of 6 items passed, 1906 s
           error rules: openroad exited with -9
   PASS  mutants      2 of 2 items passed, 2392 s
   FAIL  ir           0 of 2 items passed, 2404 s
           fail drop/VDD: 4.1549 % (at most 1.5), 29.1 mV at u_slice_5 (295.083, 553.344)
           fail drop/VSS: 5.2581 % (at most 1.5), 36.8 mV at u_slice_4 (58.563, 552.96)

Passed as well: lock, design, bench, structure, coverage, placement,
crossings, electrical, parasitics, corners, grid, lvs, macros. Size stays
open at 89,825 cells.

Diagnosis
---------

* equiv and rtl: the top's scan stitching connects each slice's two scan
  inputs, which the RTL ties to 0. The check compares a hardened block's
  input pins and takes only ports of the final netlist under
  [[inserted]], so these 16 pins cannot be exempted, although the slice
  reads them only while scan_en is 1. We list this as a fault of the
  command. The top's scan shift simulation passes on every chain.
* slack: the ECO stage of run 016 fixes the one hold end.
* routing: the rule check was killed for lack of memory, because a second
  sign-off run was using the machine at the time. It must run alone.
* ir: the drop peaks at pair 2, halfway up the spine, on both rails. The
  top grid reaches the slices' M6 straps through M7 straps at a 21.6 um pitch
  and the M8/M9 mesh; the connections over the slices are too few for the
  457 mW that the eight slices draw. The next layout needs a denser grid over
  the slices and more vias to their straps.

Run on commit e8b51a0; figures that rest on the SRAMs' typical-only views are
estimates.
