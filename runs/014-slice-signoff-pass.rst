014: slice signed off
=====================

Run 009 failed gatesim from one random start. The failing assertion was the
top's lane check, which ran in the first cycles of that start, before any
reset had acted: the synchronized reset can start high with random state
behind it, and the RTL of the top and of the slices carries assertions. Every
module with assertions now arms them only after a first reset, with a flag
that starts at zero in simulation and that only the assertions read.
Synthesis removes the flag, so the slice's netlist is byte for byte the same
and the layout of run 009 stands.

The whole sign-off run on commit 7f57774 (both modes, SS, TT and FF, the GDS of
run 009) passed every check that applies.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

======================================= ================= =================
Figure                                  Run 009           Run 014
======================================= ================= =================
gatesim                                 0 of 24           24 of 24
setup slack at SS (ns)                  0.221             0.221
hold slack at FF (ns)                   0.008             0.008
mutants, all and control logic          not judged        90% and 95%
utilization                             53.1%             53.1%
static drop                             0.45%             0.45%
power at TT                             57.1 mW           57.1 mW
======================================= ================= =================

Not judged by this run: flat timing with the top (the hold slack of +7.9 ps
at FF leaves little for the 4 to 6 ps that flat timing can lose), the DRC of
the 182 windows that the deck did not draw, and the inside of the SRAMs,
which have no layout. Power and drop rest on the SRAMs' typical-only views
and are estimates.
