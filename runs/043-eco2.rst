043: ECO 2 (release 1.3): build, bench, record and release runs
===============================================================

Release 1.3 mends the register port's error and read data under a core reset
(the specification's section "ECO 2: register error and data held through a
core reset (release 1.3)"). This run built the ECO from an empty build
folder on a new machine, ran its bench on the mended and on the 1.1 RTL,
recorded its sign-off figures, ran the project's checks on its layout, and
then ran the release bars on the slice and on the ECO.

Build
-----

``make -j3 eco2-final`` at commit 91612f6 with an empty build folder rebuilt
the slice, the 1.0 top, the 1.1 ECO and then ECO 2, on 4 flow threads a
stage and 8 sign-off threads for the slack checks that the hold stages read.
It returned 0 after 39 minutes; ECO 2's own stages (edit, fill and checks,
sign-off's slack on the finished layout, hold, GDS and views) took 13 of
them.

.. code-block:: text

   eco_cones: 33 changed ends, 0 new registers, 202 gates to copy
   eco cones: the patched netlist is proved equal to the new synthesis in round 1
   eco2: 202 gates added
   eco2: 0 flops added
   eco2: 164 start cells removed with their dead cones
   eco2: 581 nets rerouted, 202 cells added, 164 removed
   eco2: 0 markers after detailed routing
   eco2: 0 hold buffers added
   eco2: eco2_gate_70 NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R for eco2_gate_182/A1
   eco2: eco2_gate_72 NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R for eco2_gate_73/C1
   eco2: 2 drivers sized up for slew
   eco2: 0 router markers

The frozen table that the stage writes equals ``flow/iwc_top_eco2/frozen.toml``
byte for byte (``make eco2-frozen-check``), and so does the picture that
``make eco2-image`` draws from this layout (``doc/figures/iwc_top_eco2_registers.png``).
33 registers lose their reset in synthesis, which renames them from
``$_SDFFE_PP0P_`` to ``$_DFFE_PP_``; the cone step takes each as the old
register of the same name, so only their data inputs are ends.

Bench
-----

``make eco2-bench`` (the twelve runs on the mended RTL) passed, and
``make eco2-bench-unmended`` (the ``resets`` run on the 1.1 RTL with the new
bench) failed as it must, with both of the sweep's misses. The sweep's
summary lines:

.. code-block:: text

   mended:   resets: core resets 4 to 36 cycles after the request; CONTROL reads 9 refused, 17 reg_err 0 after a reset before reg_ack, 7 acknowledged before it, 0 with wrong data; LINES_IN writes 26 refused after a reset before reg_ack, 7 acknowledged before it, 0 not refused
   1.1 RTL:  resets: core resets 4 to 36 cycles after the request; CONTROL reads 9 refused, 17 reg_err 0 after a reset before reg_ack, 7 acknowledged before it, 17 with wrong data; LINES_IN writes 9 refused after a reset before reg_ack, 7 acknowledged before it, 17 not refused

On the 1.1 RTL, 17 reads return 0 without ``reg_err`` where ``CONTROL``
held 0xF1, and 17 writes to ``LINES_IN`` end without ``reg_err``. On the
mended RTL, the 17 reads that end with ``reg_err`` 0 after a reset
return 0xF1, no read returns wrong data, and no write ends without
``reg_err``. Both
sides of the window are reached, as the bench requires.

Record
------

The ECO's configuration had no rows in ``runs/signoff.csv``, and a release
run fails without them. The figure checks (design, bench, size, placement,
slack, power, exceptions, constrained) then ran with ``--record`` on 8
threads (48 minutes), and commit 6c247a1 holds the 17 figures that they
wrote: setup +120.1 ps at SS, hold +11.2 ps at FF, 515.6 mW at TT, 90,429
synthesized cells, 22,543.7 um2 of cells. That set left out the routing
check, whose figure ``wire_length_um`` the record check also compares.

After the release run below had failed on that figure, a whole run with
``--record`` (``signoff run signoff/iwc_top_eco2.toml --record -j 8``) ran
at commit 6c247a1 and wrote all 18 figures, the wire length
(3,200,318 um) among them; commit 3544842 holds the file. Its other figures
equal the 17 recorded before, every check that the release run passed
passed again, and each of its 108 figures but the RTL simulation's time
equals the release run's.

.. code-block:: text

   88 min:  SIGNOFF PASS iwc_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Project checks
--------------

``make eco2-checks`` on this layout passed:

* scan shift through 9 chains, 91,997 flops, 0 mismatches;
* the four-state reset check: 300 cycles after reset, 0 unknown samples;
* decision latency 5 cycles at every slice;
* flat timing in all eight contexts at SS and FF in both modes, every slice
  boundary path positive: least setup +172.9 ps (``u_slice_2/scan_in``,
  func at SS), least hold +25.3 ps (``u_slice_3/ob_addr``, func at FF);
* SLVT 17.1% (23,804 of 139,175 cells); the top floorplan rules.

Release runs
------------

The slice's release run (``signoff run signoff/iwc_slice.toml --release -j
4``) ran at commit 91612f6 in the project's usual folder with a clean
working copy; the slice's design inputs are the same at every later commit
of this run:

.. code-block:: text

   SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup +93.3 ps at SS, hold +8.9 ps at FF, 57.0 mW, 16,805 synthesized cells, as in run 042

The ECO's release run (``signoff run signoff/iwc_top_eco2.toml --release -j
8``) ran at commit 6c247a1 in the same folder and took 80 minutes:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um
   SIGNOFF FAIL iwc_top_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every other check passed: lock, frozen (ports, pins, pin order, outline,
placement and clock tree with 0 changes outside the 164 listed removals),
goals (202 added, 164 removed, 0 moved), levels, equiv (1,154 outputs and
33,733 registers proved), mutants (96.7% and 100%), coverage (lines 100%,
branches 99.7%), drc, lvs, routing, ir (1.20% VDD, 1.28% VSS) and the
timing checks. Each of the 17 recorded figures lay within its bound, and each
equalled the recorded value. Sign-off's ``nets_rerouted``
is 679, where the ECO stage counts 581. ``scripts/eco_rerouted.py`` (given
the ECO's name, ``--eco eco2``) rebuilt the stage's list, which gives the
logged 581, and the frozen check's, which gives the whole run's 679, and
sorted the difference:

.. code-block:: text

   python3 scripts/eco_rerouted.py build/iwc_top_eco1/final/iwc_top.def build/iwc_top_eco2/final/iwc_top.def \
       build/iwc_top_eco2 --eco eco2 --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
       --report build/signoff/iwc_top_eco2-whole/report.json

   ECO stage: 581 nets rerouted in its log, 581 in the rebuilt list
   frozen check's rule: 679 nets with changed wiring, 679 in the sign-off report
   in the frozen check's count only: 98
        60  neighbour moved in the edit stage
        33  deleted with its removed driver
         5  neighbour, only vias or patches changed
   in the stage's count only: 0

The 33 deleted nets, each driven by a removed cell, are all nets that ECO 1
had made; which of them were the registers' old data inputs was not listed. Of the 65 neighbours, 55 are ECO 1's own nets in
the register block. The router does not say why it moved them.

A release run of the ECO on commit 3544842 started at once and was stopped
unfinished after 83 minutes, during the routing check, so that the work
could land in time; it gave no verdict. The 27 checks that had ended all
passed; routing, goals, levels and record had not run. The release run on that commit, and so
the release commit and the tag ``v1.3``, are left for a later run.

Not covered
-----------

* The 1 GHz grade (release 1.2) carries the defect and is not mended here.
* No hand-off package is made for release 1.3. The frozen check holds the
  top's ports, pins, pin order and outline to 1.1's; its views are not
  packed or checked.
* The DRC deck judges 605 of the top's 3,024 windows of 10 um, and ASAP7 has
  no LVS deck, as in every earlier run.
