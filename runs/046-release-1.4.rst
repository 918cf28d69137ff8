046: Release 1.4: release runs, rerouted nets and hand-off
=========================================================

Release 1.4 (ECO 2 on the 1 GHz grade, run 045) had its figures recorded in
commit f103706 but no release run. This run made the release runs on commit
a6695ef, sorted the rerouted nets that sign-off counts and the ECO stage
does not, and packed the hand-off again from the release run.

Build
-----

The build folder of run 045 was still in place. ``make grade-eco2-final``
at commit a6695ef rebuilt no stage (2.5 s): every stage's inputs had the
content that run 045 built from, and the stage's frozen table equals
``flow/iwc_1ghz_eco2/frozen.toml``.

Release runs
------------

Both ran in the project's usual folders with a clean working copy of commit
a6695ef, the grade slice first, since the top's levels check reads its
report:

.. code-block:: text

   signoff run signoff/iwc_slice_1ghz.toml --release -j 4 --out build/signoff/iwc_slice_1ghz   (16 min)
   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS iwc_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/iwc_top_1ghz_eco2.toml --release -j 8 --out build/signoff/iwc_top_1ghz_eco2   (96 min)
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed      (frozen.except allows 164 changes)
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed      (195 added, 164 removed, 0 moved)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS iwc_top_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of both release runs equals the recorded one (run 045 for the
ECO, run 040 for the grade slice): the ECO's setup +8.9 ps at SS and hold
+5.9 ps at FF, 625 nets rerouted, drop 1.49% (10.5 mV) on VSS and 1.41% on
VDD against 1.7%, 609.5 mW, 90,146 synthesized cells, wire length
3,209,194 um; the grade slice's setup +60.9 ps and hold +11.9 ps, 66.7 mW,
16,854 synthesized cells. The annotated tag ``v1.4`` is on commit a6695ef.

Rerouted nets
-------------

Sign-off counts 625 rerouted nets, the ECO stage 587. ``scripts/eco_rerouted.py``
rebuilt both lists from the start and final DEF, the stage's folder and the
release run's report, and sorted the difference:

.. code-block:: text

   python3 scripts/eco_rerouted.py build/iwc_top_1ghz/final/iwc_top.def build/iwc_top_1ghz_eco2/final/iwc_top.def \
       build/iwc_top_1ghz_eco2 --eco eco2 --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
       --report build/signoff/iwc_top_1ghz_eco2/report.json

   ECO stage: 587 nets rerouted in its log, 587 in the rebuilt list
   frozen check's rule: 625 nets with changed wiring, 625 in the sign-off report
   in the frozen check's count only: 38
        33  deleted with its removed driver
         4  neighbour moved in the edit stage
         1  neighbour, only vias or patches changed
   in the stage's count only: 0

The 33 deleted nets are the outputs of removed cells in ``u_reg_core``'s old
cones. The 5 neighbours are ``net47370``, ``u_reg_core._357_``,
``u_reg_core._358_``, ``u_reg_core.u_drains_mem._003_`` and
``u_reg_port._102_``; the router does not say why it moved them. The same
sort on run 045's report gives the same lists.

Hand-off
--------

``make handoff-1ghz-eco2`` packed release 1.4 again, now with the release
runs' extraction and reports (37 s; the flat tables of run 045, at 1.000 ns
with the grade's constraint folder, were in its work folder):

.. code-block:: text

   handoff: iwc_slice: sign-off run build/signoff/iwc_slice_1ghz verdict PASS, on the DEF handed off
   handoff: iwc_top: sign-off run build/signoff/iwc_top_1ghz_eco2 verdict PASS, on the DEF handed off
   handoff check: 12 passed, 0 failed            (43 files)
   the check failed on the empty SPEF, the swapped pins and the sourcing SDC, as it must
   sdc compare: 48288 arcs in 8 timings, 0 differ beyond 0.01 ps

Not covered
-----------

* The DRC deck judges 605 of the top's 3,024 windows of 10 um, and ASAP7 has
  no LVS deck, as in every earlier run.
* Why the router changed the wiring of 5 nets that the ECO did not touch.
