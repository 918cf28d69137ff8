041: release runs of 1.2, the 1 GHz grade
=========================================

On a new machine, the grade was laid anew from commit 57d370a with a clean
working copy: ``make iwc_slice_1ghz-final`` (1 min on 4 threads), the grade
slice's whole sign-off run (10 min on 6 threads) and ``make
iwc_top_1ghz-final SIGNOFF_JOBS=6`` (19 min). Every figure of the rebuilt
top matched run 040: sign-off's slack check of the finished layout read
+14.8 ps and -3.9 ps, and the hold stage left +6.6 ps and +0.0 ps in the
flow's reckoning.

The record of the grade top had no power figure, since the power check of
run 040's whole run could not run. ``signoff run signoff/iwc_top_1ghz.toml
--only power,levels --record -j 4`` (10 min) wrote it:

.. code-block:: text

   PASS  power        4 of 4 items passed, 582 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=609.48

That row is commit 2485d28, which changes only ``runs/signoff.csv``. The
sign-off command then ran with ``--release`` in the working copy of that
commit in the project's usual folder, the top on 10 threads and the slice on
4 under an output folder of its own, so that the top's levels check read the
slice's whole run:

.. code-block:: text

   --release, 88 min:   SIGNOFF PASS iwc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release, 18 min:   SIGNOFF PASS iwc_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   iwc_top_1ghz    PASS  lock     3 of 3 items passed
   iwc_top_1ghz    PASS  levels   1 of 1 items passed
   iwc_top_1ghz    PASS  record   20 of 20 items passed
   iwc_slice_1ghz  PASS  lock     3 of 3 items passed
   iwc_slice_1ghz  PASS  record   19 of 19 items passed

The top's release run started before the power row was written and
committed. Its record check comes last and read the file after the commit, so
every input of both runs is that of commit 2485d28. This is the first whole
run of the grade top that passes every check in one run.

================================== ================= =================
Figure (top)                       Run 040           This run
================================== ================= =================
setup at SS, func                  +9.1 ps           +9.1 ps
hold at FF, func                   +4.8 ps           +4.8 ps
static drop, worst net             1.49% (alone)     1.49% (VSS)
power at TT, ``workload``          609.5 mW (alone)  609.5 mW
DRC violations                     0                 0
mutants, all / control             96.7% / 100%      96.7% / 100%
bench, lines per 1,000 cycles      2,001             2,001
================================== ================= =================

The slice's release run gave setup +60.9 ps at SS and hold +11.9 ps at FF,
as recorded in run 040.

Release 1.2 is commit 2485d28, marked by the annotated tag ``v1.2``.

Not covered: the DRC deck ran on 605 of the top's 3,024 windows, and 585,868
markers of 14 rules that stock blocks also break were not judged. ASAP7 has
no LVS deck, so the metal was traced to the cells' pins and no device was
extracted. The top is timed by the grade slice's Liberty views, not flat.
The power figure counts each slice with its own run's 66.7 mW and rests on
activity without cell delays.

Grade checks and hand-off
-------------------------

On the same layouts, ``make grade-checks`` passed with run 040's figures
(scan shift through 2 slice and 9 top chains, no unknown sample, decision
latency 5 cycles, slice 52.0% and 0.8% SLVT, top 26.0% SLVT, floorplan rules
with 2.97 um channels, and every slice boundary path positive flat, least
setup +101.3 ps and least hold +30.8 ps). The flow's extraction again reads
``in0_addr[16]`` at -9.3 ps flat, which sign-off's passes. ``make
grade-abstract-check`` found the top abstract equal to release 1.1's, rebuilt
here with ``make eco1-final`` (38 min), and failed on a moved pin.

``make handoff-1ghz`` packed 43 files and its check passed 12 items; the
check failed on its bad input, as did the port arc comparison, which found
the 48,288 arcs of the eight plain SDCs equal to the project's within
0.01 ps.
