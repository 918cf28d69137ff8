047: Release 1.2's hand-off packed again at 1.000 ns
====================================================

Release 1.2's hand-off (run 041) had its flat timing run by ``make
handoff-1ghz`` without the grade's constraint folder, so with the 1.x SDC
files at 850 MHz. The rule has since passed the hand-off's constraints
(commit 512437c). This run packed the hand-off again on the grade's layouts,
which are release 1.2's (run 045 rebuilt them on this machine).

Sign-off of the grade top
-------------------------

The hand-off packs the extraction and report of each level's sign-off run
on the DEF that it hands off. The grade slice's is the release run of run 046
(the slice of releases 1.2 and 1.4 is one layout). The grade top had none on
this machine, so a whole run was made in the working copy at commit a6695ef,
on 8 threads beside CI (105 min):

.. code-block:: text

   signoff run signoff/iwc_top_1ghz.toml -j 8 --out build/signoff/iwc_top_1ghz
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS iwc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the recorded ones of release 1.2: setup +9.1 ps at SS and
hold +4.8 ps at FF, 90,106 synthesized cells, 609.5 mW, wire length
3,207,144 um.

Hand-off
--------

``make handoff-1ghz`` found no flat tables in its work folder and ran flat
timing with ``FLAT_SDC_DIR=constraints/1ghz``, the grade's constraints at
1.000 ns (about 1.5 minutes for the four sessions), then packed and checked
the package:

.. code-block:: text

   session func at SS: PASS; negative boundary slack: none
   session func at FF: PASS; negative boundary slack: none
   session shift at SS: PASS; negative boundary slack: none
   session shift at FF: PASS; negative boundary slack: none
   least boundary slack: setup +101.3 ps (u_slice_4, scan_in, func at SS), hold +30.8 ps (u_slice_5, ob_data, func at FF)
   handoff: iwc_slice: sign-off run build/signoff/iwc_slice_1ghz verdict PASS, on the DEF handed off
   handoff: iwc_top: sign-off run build/signoff/iwc_top_1ghz verdict PASS, on the DEF handed off
   handoff check: 12 passed, 0 failed            (43 files)
   the check failed on the empty SPEF, the swapped pins and the sourcing SDC, as it must
   sdc compare: 48288 arcs in 8 timings, 0 differ beyond 0.01 ps
   the comparison failed on the changed input delay, as it must

The flat summary equals the grade's own flat check (``make grade-checks``,
runs 040 and 041): least boundary setup +101.3 ps and hold +30.8 ps. The
whole design's worst setup in flat timing at SS is the fabric hash end
``in0_addr[16]`` at -9.3 ps on the flow's extraction, a top path that
sign-off's extraction passes, as in run 041.

Not covered
-----------

* The package of run 041 was not on this machine, so its flat summary was
  not read; this run replaces it.
