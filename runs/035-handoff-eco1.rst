035: hand-off of release 1.1
============================

``make handoff-eco1`` packed ``build/handoff-eco1`` from the ECO's final
files and sign-off run (run 034) with the slice of release 1.0, from commit
cd4f28d with only the README and the records changed. It wrote the plain SDC of each level, mode and corner again from the
final databases and their extractions, and ran flat timing again into its own
folder, with the figures of ``make eco1-checks``.

.. code-block:: text

   handoff: 43 files listed in build/handoff-eco1/MANIFEST.csv; 7 written here
   handoff: iwc_top: sign-off run build/signoff/iwc_top_eco1 verdict PASS, on the DEF handed off
   PASS sdc: all 8 SDCs are plain, with SDC commands only, no file sourced and no procedure of the helper named
   handoff check: 12 passed, 0 failed
   sdc compare: 48288 arcs in 8 timings, 0 differ beyond 0.01 ps

``make handoff-eco1-sdc-arcs`` timed every port twice on each final database
and extraction, once with the project's SDC and once with the plain SDC, and
compared the worst setup and hold slack for a rising and a falling edge.

================== ===== ===== ============= ==================
Timing             Ports Arcs  Unconstrained Largest difference
================== ===== ===== ============= ==================
iwc_slice, func    648   2,588 4             0.000 ps
iwc_slice, shift   648   2,588 4             0.000 ps
iwc_top, func      2,412 9,484 164           0.000 ps
iwc_top, shift     2,412 9,484 164           0.000 ps
================== ===== ===== ============= ==================

Each row holds SS and FF alike. The 164 unconstrained arcs of the top are the
same with both SDCs: the reserved feedback bits and unused write data bits
(read by no register), hold at the two reset pins (timed by a maximum delay
alone) and ``scan_en``, which is held by case analysis.

Both checks were seen to fail on bad input against this hand-off. The hand-off
check failed on a copy with an empty SPEF, two swapped south pins and an SDC
that sources sign-off's helper (``make handoff-check-bad
HANDOFF=build/handoff-eco1``). The comparison failed on a plain SDC whose
``mem_ready`` input delay was raised by 5 ps, with both its setup arcs
5.000 ps short (``make handoff-sdc-arcs-bad`` with the settings of
``handoff-eco1``), at commit 3e41252.

Not covered here: the hand-off of release 1.0 (``make handoff``) was not
packed on this machine, since it reads the 1.0 top's whole sign-off run,
which was not repeated here.
