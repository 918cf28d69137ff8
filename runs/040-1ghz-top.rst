040: grade top on the re-closed slice, flat timing after the rebudget, and its first whole sign-off run
=======================================================================================================

The grade's top was built again on the slice of run 039 (re-closed against
the revised budget, chains kept by clock gate, signed off with ``--record``),
with the 1.x top settings and a hold stage that places each buffer by the
setup slack through its pin (``ECO_SETUP_FLOOR=45``). On that layout flat
timing was run after the rebudget, the grade's project checks passed, and
the first whole sign-off run of ``signoff/iwc_top_1ghz.toml`` was made.

Build
-----

Synthesis gave 90,114 cells, as in run 039. ``make iwc_top_1ghz-final``
took about 45 min on 4 threads.

=================================== ============ ============
Stage (flow, func)                  Setup at SS  Hold at FF
=================================== ============ ============
placement, after repair             +36.5 ps     +6.1 ps
clock tree, after repair            +1.2 ps      -3.3 ps
routing                             +3.8 ps      -16.3 ps
finish                              +17.0 ps     -10.0 ps
sign-off's slack check, finished    +14.8 ps     -3.9 ps
hold stage                          +6.6 ps      +0.0 ps
=================================== ============ ============

The hold stage ran three times on the same finished layout and sign-off
parasitics, each time with 32 ends behind input ports under its 28 ps target:

============================================= ======= =========== ==========
Placement of a hold buffer                    Buffers Ends left   Setup after
============================================= ======= =========== ==========
first pin from the end with 45 ps of setup    45      8           +6.7 ps
pin with the most setup (kept)                67      2           +6.6 ps
the same, up to eight buffers an end          n/a     4           +3.7 ps
============================================= ======= =========== ==========

With the first rule a buffer went on the end's own pin while it still had
45 ps, which used up the room that later buffers on the short branches
needed. Eight buffers an end let earlier ends take slack from later ones
that share their branches, and was dropped. With the kept rule, two
ends of the feedback port stage, ``u_feedback.u_port.g_slot[1].payload[1]``
and ``payload[2]``, were left at +17.7 and +17.6 ps in the stage's own
reckoning (its target of 28 ps stands for about 5 ps in sign-off's), since
no pin of their short paths had 45 ps of setup through it.
Global routing ended with 12 tracks over the adjusted capacity on 12 gcell
edges, all with free tracks, and detailed routing with none. The top's
abstract equals release 1.1's.

Flat timing after the rebudget
------------------------------

``make grade-flat-after`` (tables in ``runs/1ghz/flat/after``) keeps every
slice boundary path positive in all eight contexts, at SS and FF in both
modes:

========================== ================= =======================
Boundary                   Before (run 039)  After
========================== ================= =======================
least setup, input         +128.9 ps         +101.3 ps (``scan_in``)
least setup, output        +178.6 ps         +201.1 ps (``ob_addr``)
least hold, input          +27.6 ps          +40.4 ps (``ib_data``)
least hold, output         +28.9 ps          +30.8 ps (``ob_data``)
hold inside the slices     +7.1 ps           +12.4 ps
========================== ================= =======================

``make grade-flat-compare`` gives each port's slack before and after in
``runs/1ghz/flat/compare.csv``. The top's own paths, timed with the flow's
extraction, have three fabric address ends below zero, the worst
``in0_addr[16]`` to ``u_port_in0.g_slot[1].payload[1]`` at -9.3 ps flat and
-1.6 ps in the top alone. Sign-off's own extraction of the same layout
passes them (below).

Project checks
--------------

``make grade-checks`` passed on these layouts:

* scan shift through both chains of the slice (3,642 and 3,641 flops) and
  all nine of the top (11,490 to 11,494 flops on ``clk_core``, 53 on
  ``clk_reg``), with no mismatch;
* the four-state reset check (300 cycles, no unknown sample) and the
  decision latency (5 cycles at every slice and channel) on the grade's RTL;
* flat timing as above;
* the targets: slice utilization 52.0%, slice SLVT 0.8%, top SLVT 26.0%
  (38,273 of 146,965 cells);
* the floorplan rules of both levels, with channels of 2.97 um and the
  2,315 fabric pins in order.

Whole sign-off run
------------------

``signoff run signoff/iwc_top_1ghz.toml --record -j 8``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2379 s
   PASS  drc          3 of 3 items passed, 8791 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iwc_top_1ghz (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

It took 235 min on 8 threads, with CI and the run below beside it for part
of the time. Setup is +9.1 ps at SS and hold +4.8 ps at FF, on sign-off's own
extraction, with no DRC violation and a port skew of 20.5 ps. The bench gives
2,001 lines per 1,000 cycles and the mutants 96.7%.

The power, ir and levels checks could not run, because the configuration
named the grade slice's run folder as the report of its ``[[macro]]``, where
the sign-off command wants the file ``report.json``:

.. code-block:: text

   ERROR power        0 of 1 items passed, 2090 s
           error run: macro.report: build/signoff/iwc_slice_1ghz is empty or is not a file

The configuration now names the file. With it, ``signoff run
signoff/iwc_top_1ghz.toml --only power,ir,levels -j 4`` passed the three
checks on the same layout: power 609.5 mW at TT (533.4 mW of it the macros'
scaled figures, an estimate), static drop 1.49% (10.5 mV) against the grade's
1.7%, and the levels check on the grade slice's run. The top is therefore
not signed off by one whole run yet; every check passed in one of the two
runs.

The line hash as RTL
--------------------

Before sign-off's slack check was known, the change that the specification
already describes was prepared as a patch of the grade's own
(``runs/1ghz/line_hash.patch``): both inbound port stages register the whole
address and the feedback port stage the whole record, and the slice is
hashed from the head slot. All twelve bench runs gave the same figures on the
patched copy as on release 1.1 (cycles and lines of every run). Its top,
built to the finish stage in folders of its own, met the address ends but
missed the drain readys by 3.5 ps at the finish stage (``mem_ready`` to
``u_scheduler.eligible_mem[3]``, through 366 ps of logic and buffering),
against +17.0 ps for the layout above. Since sign-off passes the layout
above, the patch is kept in the run's files and not applied, and the RTL of
release 1.1 stands.

Not covered here: TT was not run in flat timing, and the fabric address ends
and the drain readys are read at SS only by the flow's and sign-off's
extractions of this one layout.
