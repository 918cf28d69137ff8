028: the closing run
====================

A fresh clone of main at commit 234d87e, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``. It built
both levels from their sources (synthesis, floorplan, grid, scan, placement,
clock tree, routing, the top's ECO stage on sign-off's extraction, GDS and
views), ran the sign-off command whole on each, and then the project's own
checks on the final layouts. It took 144 minutes, 112 of them in the top's
sign-off run. ``make handoff`` followed in the same clone (8 s) and passed its
check, and ``make handoff-check-bad`` failed on its broken copy, as it must.

The flow repeats exactly at a fixed thread count. The slice's final DEF is
the one signed off in run 019, and the top's is the one of run 027, byte for
byte.

.. code-block:: text

   SIGNOFF PASS iwc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iwc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 2561 s
   PASS  drc          3 of 3 items passed, 3357 s
   PASS  routing      6 of 6 items passed, 6681 s
   PASS  goals        2 of 2 items passed, 0 s       (slice: die_area_um2 21014.6, bench lines)

``lock`` is not applicable in a clone outside the project's usual folder, since
the locked files are compared only where they can be found. ``record`` wrote
the figures to ``runs/signoff.csv`` instead of comparing them.

The project's checks on the final layouts:

=============================== ==================================================
Check                           Result
=============================== ==================================================
scan shift, slice               2 chains (3,642 and 3,641 flops), 0 mismatches
scan shift, top                 9 chains (11,480 to 11,486 flops, and 53), 0
                                mismatches
four-state reset                every control output known after reset
flat timing, 8 contexts         every boundary path positive at SS and FF in both
                                modes: least setup +172.9 ps (``scan_in``,
                                ``u_slice_2``), least hold +25.3 ps (``ob_addr``,
                                ``u_slice_3``); inside the slices +9.2 ps of hold
decision latency                5 cycles at every slice and channel (at most 8)
targets                         slice utilization 52.9%, SLVT 0.3% and 17.2%
floorplan rules, slice and top  pass (channels 2.97 um, pins, layers, orientation)
=============================== ==================================================

Main figures against the runs before:

=============================== ================ ================
Figure                          Runs 019 and 024 Run 028
=============================== ================ ================
slice setup at SS / hold at FF  +93.3 / +8.9 ps  +93.3 / +8.9 ps
top setup at SS / hold at FF    +104.5 / +10.0   +120.1 / +11.2 ps
top static drop, VDD / VSS      1.21% / 1.54%    1.20% / 1.28%
top power at TT                 516.9 mW         516.6 mW
top placed cells                137,866          138,721
top synthesized cells           89,825 (open)    89,825 (limit 135,000)
flat, least boundary setup      +162.8 ps        +172.9 ps
flat, least boundary hold       +25.3 ps         +25.3 ps
=============================== ================ ================

Not covered: the DRC deck ran on 605 of the top's 3,024 windows, as sign-off
samples them, and ASAP7 has no LVS deck, so connectivity was traced from the
GDS's metal to the cells' pins. The bench of this commit had the first
of the mutant checks (run 025) but not the tag macro counts of run 029, which
the release runs judged (run 030).
