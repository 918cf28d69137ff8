044: Release 1.3: release runs and hand-off
==========================================

Release 1.3 (ECO 2 on the 1.1 top, run 043) had no release commit: its
release run on the recorded commit 3544842 had been stopped before a
verdict. This run rebuilt the layouts on a new machine, made the release
runs on commit 512437c and packed the hand-off.

Build
-----

With an empty build folder, ``make -j3 eco2-final`` at commit e94539e (the
design inputs of release 1.3 are those of 3544842 and of every later commit
of this run) rebuilt the slice, the 1.0 top, ECO 1 and ECO 2 in 48 minutes on 4 flow threads a stage, beside the grade's rebuild
(run 045). The ECO stage gave run 043's figures:

.. code-block:: text

   eco2: 202 gates added
   eco2: 164 start cells removed with their dead cones
   eco2: 581 nets rerouted, 202 cells added, 164 removed
   eco2: 2 drivers sized up for slew
   eco2: 0 router markers

and its frozen table equals ``flow/iwc_top_eco2/frozen.toml``
(``make eco2-frozen-check``).

Release runs
------------

Both ran in the project's usual folder with a clean working copy of commit
512437c, side by side, the slice on 4 threads and the ECO on 8:

.. code-block:: text

   signoff run signoff/iwc_slice.toml --release -j 4 --out build/signoff/iwc_slice
   SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup +93.3 ps at SS, hold +8.9 ps at FF, 57.0 mW, 16,805 synthesized cells

   signoff run signoff/iwc_top_eco2.toml --release -j 8 --out build/signoff/iwc_top_eco2   (103 min)
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS iwc_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the ECO's release run equals run 043's whole run: setup
+120.1 ps at SS, hold +11.2 ps at FF, 202 cells added, 164 removed, 0 moved,
679 nets rerouted, drop 1.28% (8.9 mV) on the worse rail, 515.6 mW, 90,429
synthesized and 139,175 placed cells, wire length 3,200,318 um, mutants
96.7% and 100%. The annotated tag ``v1.3`` is on commit 512437c.

Hand-off
--------

``make handoff-eco2`` packs release 1.3 into ``build/handoff-eco2`` as
``make handoff-eco1`` packs 1.1: the ECO's final files and views with the
1.0 slice, and the sign-off extraction of the release run. Flat timing was
missing in the hand-off's work folder, so the target ran it on the ECO's
netlist (every context PASS, least boundary setup +172.9 ps at SS). Its
check passed, and the port arcs of the plain SDCs equal the project's:

.. code-block:: text

   handoff check: 12 passed, 0 failed            (43 files)
   sdc compare: 48288 arcs in 8 timings, 0 differ beyond 0.01 ps

Not covered
-----------

* ``make handoff-eco2`` has no bad-input check of its own; the check's
  script is the one that ``make handoff-check-bad`` sees fail on release
  1.0's package.
* The DRC deck judges 605 of the top's 3,024 windows of 10 um, and ASAP7 has
  no LVS deck, as in every earlier run.
