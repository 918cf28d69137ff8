038: first budget and slice of the 1 GHz grade
==============================================

The grade's first slice budget was derived from the work list's tables
(run 037) and the slice was built once against it, from synthesis to GDS at
``clk_core`` 1.000 ns, with the 1.x flow settings unchanged. The whole
sign-off run of ``signoff/iwc_slice_1ghz.toml`` then passed every check but
``record``, which has no row for the new configuration yet.

First budget
------------

``make grade-budget`` (``scripts/grade_budget.py``) reads the tables of bits
of run 037 at SS in mode func, kept in ``runs/1ghz/worklist/bits``. For each
bit, the slice needs the period less its released delay and its slack
alone, and the top needs the released delay and the slack alone less the
worst flat slack over the eight contexts. Each port group takes the largest
need of each side, so the two sides together may ask for more than one bit
does. The spare is split evenly, rounded up to 5 ps on the top's side. No
delay is scaled from 1.x.

No port is short at 1.000 ns, so ``constraints/1ghz/budget_sides.csv``
names no side. The thinnest ports:

=============== ====== ======== ========== ======== ====== ======
Port            Dir.   Released Slice need Top need Spare  Grade
=============== ====== ======== ========== ======== ====== ======
rst_core_n      input  700      354.2      604.0    41.8   625
scan_in         input  860      222.5      692.6    84.9   740
ob_addr         output 775      236.8      588.7    174.5  680
scan_out        output 790      242.8      575.6    181.6  670
ob_beat         output 730      212.6      506.8    280.6  650
ib_data         input  625      218.7      445.2    336.1  615
=============== ====== ======== ========== ======== ====== ======

All figures in ps. The full table is ``runs/1ghz/first/budget.csv``, and
the table that the grade's SDC files source is written from it. ``scan_en``
has no path in mode func (case analysis) and gets half the period.

Slice
-----

``make iwc_slice_1ghz-final`` took 3 min 7 s on 4 threads. Synthesis at
1.000 ns gave 16,847 cells (1.x: 16,818) with 3.0% SLVT at synthesis, and
the flow's repairs met the period without adding area, so the routed slice
fits its 1.x outline.

========== ============== ============== ============== ==============
Stage      Cell area 1.x  Cell area      Setup (flow)   Hold (flow)
========== ============== ============== ============== ==============
placement  10,333 um2     10,334 um2     +102.7 ps      +0.3 ps
clock tree 10,705 um2     10,680 um2     +33.5 ps       +9.7 ps
routing    n/a            n/a            +56.1 ps       +9.6 ps
finish     10,788 um2     10,774 um2     +57.9 ps       +7.1 ps
========== ============== ============== ============== ==============

The cell areas include the macros and the flow's own taps. The project's
utilization target reads the routed slice at 52.9% of the core (4,331 um2
of cells, 6,444 um2 of macros, 20,376 um2 of core), against 53%, and 72 of
23,535 cells are SLVT (0.3%). ``make targets-slice`` on
``build/iwc_slice_1ghz/final/iwc_slice.def`` passes both. The outline
stays 114.966 x 182.790 um.

Sign-off
--------

``signoff run signoff/iwc_slice_1ghz.toml -j 8`` took 22.6 min.

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iwc_slice_1ghz: run once with --record, and commit it
   SIGNOFF FAIL iwc_slice_1ghz (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

================================== ===============
Figure                             Run 038
================================== ===============
setup at SS, func                  +61.6 ps
hold at FF, func and shift         +6.3 ps
static drop                        0.53% (limit 0.8%)
power at TT, workload              66.7 mW (estimate)
utilization                        52.9%
port skew                          10.5 ps
bench, workload                    2,001 lines per 1,000 cycles
mutants                            96.7%
================================== ===============

The record is left for the run after the grade's one rebudget, since the
slice is closed again against the revised budget and its figures will move.
Hold alone is 1.4 ps below the 1.x slice's (+8.9 ps in run 019) and flat
timing is usually 4 to 6 ps worse inside a block, so the grade's flat run
must be read for hold inside the slices too. Paths that touch an SRAM rest on
its typical view with a 10% derate.
