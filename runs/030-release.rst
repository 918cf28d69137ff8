030: release runs
=================

After the closing run (run 028) and ``make handoff`` had passed from a clean
checkout, a fresh clone of main at commit 1dde773 ran the sign-off command
with ``--release`` on each level, one after the other on 14 threads, each
under its own output folder. The clone read the layouts that run 028 built
from commit 234d87e; the commits between change no source that a layout is
built from, only the bench and the tag macro model (run 029), the records and
the documents. So the release runs judged the tag macro counts of run 029 on
the closing run's layouts, and compared every main figure with the figures
that run 028 recorded.

.. code-block:: text

   SIGNOFF PASS iwc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iwc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS  mutants      2 of 2 items passed    (slice 29 of 30, 96.7%; control 20 of 20)

================================= =============== ===============
Figure                            Slice           Top
================================= =============== ===============
run time                          8.6 min         120.8 min
setup at SS / hold at FF          +93.3 / +8.9 ps +120.1 / +11.2 ps
static drop                       0.45%           1.28%
power at TT                       57.0 mW         516.6 mW
mutants, all / control            96.7% / 100%    96.7% / 100%
================================= =============== ===============

Release 1.0 is commit 1dde773, marked by the annotated tag ``v1.0``.

Not covered: ``lock`` is not applicable in a clone outside the project's
usual folder, and was passed in the working copy (``signoff lock``). The DRC
deck ran on 605 of the top's 3,024 windows, and ASAP7 has no LVS deck.
