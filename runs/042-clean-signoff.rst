042: clean-checkout runs of make signoff-1ghz and make signoff
==============================================================

Two clean clones of commit 55b7598 were made beside the project's usual
folder, each with an empty build folder of its own, and ``make
signoff-1ghz`` ran in one while ``make signoff`` ran in the other. Commit
55b7598 differs from release 1.2 (2485d28) only in the run records, the
README and the Makefile's ``signoff-1ghz`` target, which now builds the 1.1
top (``make eco1-final``) before the grade's abstract is compared with it.
Without that step the comparison read a file that nothing in the target
had built, so a clean checkout would have failed at its last step. The
design's sources, constraints and configurations are those of release 1.2.

Both targets called the sign-off command through a wrapper outside the
project that let one whole run go at a time, since a top run takes up to
38 GB here and the machine has 47 GB. Partial runs (``--only``) went at once.
Sign-off ran on 8 threads and the flow on 4.

make signoff-1ghz
-----------------

The target ran to its end in 234 minutes and returned 0. For 85 of them its
top run waited for the other clone's whole runs, so alone it takes about
150 minutes here.

.. code-block:: text

   11 min:  SIGNOFF PASS iwc_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   84 min:  SIGNOFF PASS iwc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   abstract: PASS iwc_top 353.646 x 833.76 um, 2416 pins, 2621 shapes as in build/iwc_top_eco1/final/iwc_top.lef

Every figure equals runs 040 and 041:

================================== ================= =================
Figure                             Run 041           This run
================================== ================= =================
slice setup at SS / hold at FF     +60.9 / +11.9 ps  +60.9 / +11.9 ps
slice utilization, routed          52.0%             52.0%
slice drop                         0.53%             0.53%
top setup at SS / hold at FF       +9.1 / +4.8 ps    +9.1 / +4.8 ps
top drop, worst net                1.49%             1.49%
top power at TT, ``workload``      609.5 mW          609.5 mW
top placed cells                   146,965           146,965
bench, lines per 1,000 cycles      2,001             2,001
================================== ================= =================

The grade checks that the target runs passed with the same figures: scan
shift through 2 slice and 9 top chains, no unknown sample after reset,
decision latency 5 cycles at every slice, slice 52.0% and 0.8% SLVT, top
26.0% SLVT, both floorplan checks with 2.97 um channels, and flat timing in
all eight contexts with every slice boundary path positive (least setup
+101.3 ps, least hold +30.8 ps). The flow's extraction again reads
``in0_addr[16]`` at -9.3 ps flat, which sign-off's extraction passes.

make signoff
------------

The target ran to its end in 285 minutes and returned 0, with 69 of them
spent waiting while the grade top's whole run went first. Releases 1.0 and
1.1 came out as before, the grade's configurations and constraints in the
tree notwithstanding:

.. code-block:: text

    9 min:  SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   85 min:  SIGNOFF PASS iwc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   82 min:  SIGNOFF PASS iwc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

========================================= ====================== ======================
Figure                                    Runs 028 and 034       This run
========================================= ====================== ======================
slice setup at SS / hold at FF            +93.3 / +8.9 ps        +93.3 / +8.9 ps
slice placed cells, utilization           23,857, 52.9%          23,857, 52.9%
1.0 top setup at SS / hold at FF          +120.1 / +11.2 ps      +120.1 / +11.2 ps
1.0 top drop (VDD, VSS), power at TT      1.20%, 1.28%, 516.6 mW 1.20%, 1.28%, 516.6 mW
1.1 top setup at SS / hold at FF          +120.1 / +11.2 ps      +120.1 / +11.2 ps
1.1 cells added, removed, moved           677, 261, 0            677, 261, 0
1.1 nets rerouted (sign-off's count)      1,266                  1,266
1.1 power at TT                           515.6 mW               515.6 mW
flat, least boundary setup / hold         +172.9 / +25.3 ps      +172.9 / +25.3 ps
========================================= ====================== ======================

The project's checks passed on both tops as in runs 028 and 034: scan shift
through 2 slice and 9 top chains (91,931 flops in 1.0), no unknown sample
after reset, decision latency 5 cycles, SLVT 0.3% in the slice, 17.2% in the
1.0 top and 17.1% in the 1.1 top, both floorplan checks, and the ECO
stage's frozen table equal to the committed one.

Not covered: neither run used ``--release``, so the lock check ran with the
rest but the release bars were not applied; release runs of these
configurations are runs 030, 036 and 041. ``make handoff``, ``make
handoff-eco1`` and ``make handoff-1ghz`` were not run again.
