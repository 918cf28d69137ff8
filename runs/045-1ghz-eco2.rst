045: ECO 2 on the 1 GHz grade (release 1.4): build, bench, checks and record
=============================================================================

Release 1.4 makes release 1.3's change on the 1 GHz grade (the
specification's section "ECO 2 on the 1 GHz grade (release 1.4)"). This run
built the grade and its ECO from an empty build folder on a new machine, ran
the bench on the mended grade and on the grade's RTL at 1.000 ns, ran the
project's checks on the ECO's layout and recorded its sign-off figures.

Build
-----

On this machine ``make iwc_slice_1ghz-final`` and ``make
iwc_top_1ghz-final`` rebuilt the grade from commit e94539e (whose grade
inputs are those of release 1.2), and the grade slice's whole run
(``make build/signoff/iwc_slice_1ghz.done``, 4 threads) gave SIGNOFF PASS,
29 checks, with run 040's figures (setup +60.9 ps, hold +11.9 ps). Then, at
the working copy that became commit 512437c, ``make grade-eco2-synth``,
``make grade-eco2-cones``, ``make grade-eco2-edit`` and ``make
grade-eco2-final`` built the ECO on the grade top's final database:

.. code-block:: text

   [FLOW-040] 90154 cells, 33733 of them registers; the clock of 1000 ps is missed by 2 ps by the synthesis estimate
   eco_cones: 33 changed ends, 0 new registers, 195 gates to copy
   old gates left without loads: 154
   eco cones: the patched netlist is proved equal to the new synthesis in round 1
   eco2: 195 gates added
   eco2: 0 flops added
   eco2: 164 start cells removed with their dead cones
   eco2: 0 markers after detailed routing
   eco2: 587 nets rerouted, 195 cells added, 164 removed
   eco2: func hold at FF read from sign-off, 10 ends listed, worst 5.9 ps
   eco2: 0 ECO ends under 10.0 ps of hold in sign-off's reckoning
   eco2: 0 hold buffers added
   eco2: 0 drivers sized up for slew
   eco2: 0 router markers

Sign-off's slack check of the finished layout, which the hold stage reads,
gave setup +8.9 ps at SS and hold +5.9 ps at FF (the grade's final top:
+9.1 and +4.8 ps). Unlike ECO 2 on the 1.1 top, no copied gate failed its
slew, so none was sized up. The stage's frozen table equals
``flow/iwc_1ghz_eco2/frozen.toml`` (``make grade-eco2-frozen-check``), and
the top abstract equals release 1.1's (``make grade-eco2-abstract-check``:
353.646 x 833.76 um, 2,416 pins, 2,621 shapes). The 164 removed cells are
10 more than the synthesis's 154 unloaded gates: the layout's old cones
hold repair buffers that synthesis did not have.

Bench
-----

``make grade-eco2-bench`` (the twelve runs on the mended grade RTL, with
``+period_ns=1`` given by sign-off) passed, with the locked bench's
throughput at 1.000 ns: 2,001 lines per 1,000 cycles, 1,001 LLC-only and 501
into one slice. ``make grade-eco2-bench-unmended`` (the ``resets`` run on
the grade's RTL with the new bench, at 1.000 ns) failed as it must, with
both of the sweep's misses:

.. code-block:: text

   mended:  resets: core resets 4 to 36 cycles after the request; CONTROL reads 11 refused, 20 reg_err 0 after a reset before reg_ack, 2 acknowledged before it, 0 with wrong data; LINES_IN writes 31 refused after a reset before reg_ack, 2 acknowledged before it, 0 not refused
            outcomes by start, reads rrrrrrrrrrrwwwwwwwwwwwwwwwwwwwwaa, writes rrrrrrrrrrrrrrrrrrrrrrrrrrrrrrraa
   grade:   resets: core resets 4 to 36 cycles after the request; CONTROL reads 11 refused, 20 reg_err 0 after a reset before reg_ack, 2 acknowledged before it, 20 with wrong data; LINES_IN writes 11 refused after a reset before reg_ack, 2 acknowledged before it, 20 not refused
            outcomes by start, reads rrrrrrrrrrrWWWWWWWWWWWWWWWWWWWWaa, writes rrrrrrrrrrrWWWWWWWWWWWWWWWWWWWWaa

At 1.000 ns the window is 20 starts wide (15 to 34 cycles after the
request), against 17 at 1.176 ns. On the grade's RTL each read in it returns
0 with ``reg_err`` 0 where ``CONTROL`` held 0xF1, and each write to
``LINES_IN`` ends without ``reg_err``; on the mended RTL each such read
returns 0xF1 and each write is refused. Both sides of the window are
reached (11 starts refused before the core served, 2 acknowledged before the
reset).

Project checks
--------------

``make grade-eco2-checks`` on the ECO's layout passed:

* scan shift through 9 chains, 91,997 flops, 0 mismatches;
* the four-state reset check: 300 cycles after reset, 0 unknown samples;
* decision latency 5 cycles at every slice;
* flat timing in all eight contexts at SS and FF in both modes against the
  grade's budget, every slice boundary path positive: least setup +101.3 ps
  (boundary input, func at SS), least hold +30.8 ps (boundary output, func at
  FF), as on the grade's top;
* SLVT 26.0% (38,273 of 146,996 cells); the top floorplan rules with 2.97 um
  channels.

The flow's own extraction reads ``in0_addr[16]`` to its port stage at
-10.6 ps flat at SS (func), where the grade's top read -9.3 ps; it is a top
path from a fabric input, not a slice boundary path, and sign-off's
extraction judges it (below).

Sign-off and record
-------------------

A first attempt at recording only the figure checks (design, bench, size,
placement, slack, power, exceptions, constrained, routing) was stopped after
30 minutes, when its routing check showed that it would take as long as a
whole run; it gave no verdict and wrote nothing. The whole run with
``--record`` then ran on 8 threads in the working copy that became the
record's commit (98 minutes):

.. code-block:: text

   signoff run signoff/iwc_top_1ghz_eco2.toml --record -j 8 --out build/signoff/iwc_top_1ghz_eco2
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed      (frozen.except allows 164 changes)
   PASS  goals        6 of 6 items passed
   PASS  levels       1 of 1 items passed      (the grade slice's whole run of this run: SIGNOFF PASS)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iwc_top_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures: setup +8.9 ps at SS and hold +5.9 ps at FF on sign-off's
extraction (the grade top: +9.1 and +4.8 ps); 195 cells added, 164 removed,
0 moved; 625 nets rerouted in sign-off's count; static drop 1.49% (10.5 mV)
on the worse rail against the grade top's 1.7%; 609.5 mW at TT; 90,146
synthesized and 146,996 placed cells; wire length 3,209,194 um; coverage
lines 100% and branches 99.7%; mutants 96.7% and 100%; the locked bench's
throughput 2,001 lines per 1,000 cycles.

Sign-off counts 625 rerouted nets where the stage counts 587. The 38 more
were not sorted in this run; in run 043 the same kind of difference was
nets deleted with their removed drivers and neighbours that the router moved.

Hand-off
--------

``make handoff-1ghz-eco2`` packs release 1.4 with the grade slice into
``build/handoff-1ghz-eco2`` from the ECO's final files and the whole run's
extraction. Its abstract check passed (equal to release 1.1's). Flat timing
was missing in its work folder, so the target ran it, now with the grade's
constraint folder: every context PASS, least boundary setup +101.3 ps at SS,
as in the project's checks above. The check passed on the package and failed
on its bad copy, and the port arcs of its plain SDCs equal the project's:

.. code-block:: text

   handoff check: 12 passed, 0 failed            (43 files)
   the check failed on the empty SPEF, the swapped pins and the sourcing SDC, as it must
   sdc compare: 48288 arcs in 8 timings, 0 differ beyond 0.01 ps

Not covered
-----------

* No release run of release 1.4 was made in this run, so it has no release
  commit or tag: a whole top run takes about 100 minutes here, and a release
  run after the record would have ended after the time left for landing.
* The 38 more rerouted nets of sign-off's count are not sorted.
* The DRC deck judges 605 of the top's 3,024 windows of 10 um, and ASAP7 has
  no LVS deck, as in every earlier run.
