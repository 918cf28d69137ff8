024: whole sign-off run of the final top
========================================

The top of run 023 went through the whole sign-off run in both modes at SS,
TT and FF, from a copy of its final folder, on 13 cores, with ``--record``.
It took 111 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 334 s
           note: compared only with scan_en = 0, u_slice_*/scan_in* = 0
   PASS  electrical   13 of 13 items passed, 1340 s
   PASS  slack        36 of 36 items passed, 1353 s
   PASS  power        4 of 4 items passed, 1640 s
   OPEN  ir           1 of 2 items passed, 2459 s
           fail drop/VSS: 1.5354 % (at most 1.5), 10.7 mV at u_slice_5 (295.083, 552.96)
   PASS  drc          3 of 3 items passed, 3173 s
           note: the deck ran on 605 of the die's 3024 windows; --seed draws others
   PASS  sdc          21 of 21 items passed, 4481 s
   PASS  routing      6 of 6 items passed, 6653 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN iwc_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt, faults, record

Passed as well: lock, bench, design, structure, coverage, placement,
crossings, rtl, gatesim, mutants, grid, parasitics, corners, macros, lvs,
exceptions, clocks, constrained, levels and goals. What stays open is on the
pending list: size (89,825 cells against 51,000) and the drop on VSS.

======================================= ================= =================
Figure                                  Run 022           Run 024
======================================= ================= =================
setup slack at SS (ns)                  0.096             0.104
hold slack at FF (ns)                   0.0129            0.0100
static drop, VDD                        1.65%             1.21%
static drop, VSS                        1.88%             1.54%
electrical, sdc, routing                fail              pass
power at TT                             517.3 mW          516.9 mW
utilization                             65.6%             65.5%
mutants, all and control logic          97% and 100%      97% and 100%
======================================= ================= =================

The drop
--------

With a pair of M7 straps on each slice's centre line, the M6 strap between
that line and the VSS strap of the pair is 0.6 um long and drops about 2 mV
(up to 2.8 mA a strap, ``ir/VSS.current.csv``), against about 8 mV across
3 um before. The rest, about 8.6 mV at u_slice_5, lies in the pair's M7
strap, which now takes most of the slice's current, and in the M8 and M9
straps above it. VDD meets the 1.5% with 8.5 mV, and VSS misses it by
0.2 mV. The VSS bumps feed one M9 strap each where the VDD bumps feed two,
which is likely why VSS reads worse. Wider pair straps over the slices, or wider M8
straps (up to 2 um at the 6 um pitch), are the next step; neither was tried
in this run.

The slice's own drop, 0.45%, is judged with the slice fed over all of its
M6 straps, and adds to the top's figure in the 2.5% that the specification
allows per rail (0.45% + 1.54% = 1.99%).

Run on commit ea18692, on the layout of run 023. SRAM power and
timing rest on typical-only views and are estimates.
