016: hold ECO on the routed top
===============================

The finished layout of run 015 missed hold at FF by 1.3 ps in sign-off, in
both modes, at one end: ``scan_in[1]`` into the first flop of chain 1
(``u_steering.lane0_line[306]``). We mended it with an ECO on the routed
database, as a stage of its own between finish and GDS. The finish stage now
writes its files to ``7_finish``, and the ECO writes the final ones, so the
GDS stage and the sign-off configuration take the ECO'd layout.

Cause
-----

The input ports' delays are given against a reference register that the
constraints choose near the mean clock arrival. The flow reads its
constraints before any parasitics, so it picks that register on an unextracted
tree. Sign-off picks it on its own extraction, at each corner alone. On
sign-off's wires the flow's reference clock comes 22.7 ps later at FF:

.. code-block:: text

   flow, sign-off parasitics    401.6  u_station_2.g_slice[0].u_outbound.high_data[194]/CLK
   flow, own extraction         386.5
   sign-off                     378.9  u_station_1.g_slice[1].u_inbound.g_entry[1].line[522]/CLK

Every port path is read that much too well in the flow, which is why its
hold repair left this end at +17.8 ps against a margin of 20 ps and sign-off
found -1.3 ps.

Fix
---

The ECO reads the finished database and sign-off's SPEF of it at SS and FF,
and takes every end behind an input port whose hold at FF is under 28 ps in
its own reckoning. A ``BUFx2_ASAP7_75t_R`` hold buffer is inserted in front
of each such end (``insert_buffer -load_pins`` with both names given),
repeated up to four times until the end reaches the target. The fill is
removed, the old cells are locked for legalization, the changed nets lose
their wires, and the incremental global route and the detailed router wire
them again before the fill and the extraction.

.. code-block:: text

   eco: 13 ends behind input ports under 28.0 ps of hold at FF
   eco: u_steering.lane0_line[306]$_DFF_P_/SI +21.5 -> +42.2 ps
   eco: 13 hold buffers added
   [INFO DPL-0007] Movable instances area: 0.95 um^2
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 wiring faults
   eco: 0 router markers

One buffer went on each end. The other twelve ends are the ``clk_reg``
inputs of ``u_reg_port`` (``core_index``, ``core_wdata``, ``core_write``,
``reg_ack`` and the second stage of ``u_sync_ack``), which sign-off already
read at +21 ps or more. They gained about 11.5 ps each and have 5 ns of setup
budget.

Results
-------

Sign-off's check of the ECO'd layout (slack, electrical and routing, on four
threads, beside a whole sign-off run of another copy):

.. code-block:: text

   ERROR routing      5 of 6 items passed, 784 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 343 STEP 2428

The routing rules item was killed for memory by the machine, while the whole
run held most of it, so routing is unproven. The slack and electrical checks
had not ended when this record was written. Their per-corner timing of the
mended end, from sign-off's own tables:

======================================== ============ ============
``scan_in[1]`` to ``lane0_line[306]/SI`` Before (015) After (016)
======================================== ============ ============
hold at FF, func and shift (ps)          -1.3         +19.8
hold in this session (ps)                +21.5        +42.2
hold in the flow's extraction (ps)       +17.8        +39.2
setup at FF (ps)                                      +394.2
cells (no slices, taps, fill)            142,196      142,209
cell area (um2)                          22,801       22,802
======================================== ============ ============

At FF the worst hold ends in sign-off's partial reports are now
``scan_in[6]`` (+6.5 ps), ``scan_in[3]`` (+7.0), ``in1_data[506]`` (+9.2)
and ``in0_addr[15]`` (+10.0), as before the ECO.

Not done
--------

* The ECO reads sign-off's parasitics of the layout that run 015 judged. A
  new finished layout needs a new slack check on ``7_finish`` first, and that
  folder holds no GDS. Without it the ECO reads stale wires.
* The ends behind ``scan_in[6]``, ``scan_in[3]``, ``in1_data[506]`` and
  ``in0_addr[15]`` were not taken, since this session read them above the
  target. Sign-off had them at +6.5 to +10.0 ps.
* The scan chains were not traced again after the ECO. Two chains gained a
  buffer, which the tracer passes through.
* The flow still chooses the port reference before extraction. Reading the
  constraints again after the SPEF would make its port paths agree with
  sign-off, and has not been tried.
* No whole sign-off run of the ECO'd layout, so no DRC, LVS, IR drop,
  equivalence or crossing check.
* The finished files were carried over from run 015's finish stage into
  ``7_finish`` rather than written by a new run of that stage.
