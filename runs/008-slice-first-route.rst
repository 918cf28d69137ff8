008: clock tree and routing of the slice
=======================================

The placed slice of run 004, resynthesized from the RTL with the drain order
and feedback queue written entry by entry (the netlist came out the same), was
taken through the clock tree, global and detailed routing, fill and
extraction. The stages are ``make iwc_slice-cts``, ``iwc_slice-route`` and
``iwc_slice-finish``, and ``iwc_slice-final`` adds the GDS and the views. From
the placed database to the views the flow takes about 80 s on 4 threads.

Clock tree
----------

The tree is built of LVT buffers (BUFx12 at the root, BUFx4 to BUFx12 below)
with clock wires estimated on M5, a skew limit of 25 ps and a slew aim of
60 ps at the register pins. Every repair works at SS for setup and FF for
hold, with 20 ps of setup margin and 10 ps of hold margin.

.. code-block:: text

   [INFO CTS-0901]  Latency 246.1 - 258.6 ps, skew 12.5 ps, largest slew at a register 77.6 ps, wire 19441 um
   Total number of Buffers Inserted: 451.
     BUFx12_ASAP7_75t_L: 154
     BUFx4_ASAP7_75t_L: 22
     BUFx8_ASAP7_75t_L: 275

The SRAM clock pins were first taken off the clock net before the tree and
joined to it afterwards by a buffer of their own, fed from the level of the
register tree whose arrival came closest to the registers' mean less 20 ps.
That did not pay on this slice. A buffer beside the SRAM loaded the tree above
with a long branch and pushed some registers 20 to 45 ps late, and a buffer
beside the tree cell left a 290 ps slew on the wire to the data macros. Hold
repair then needed 4,372 buffers. With the pins left on the net, the tree
builder clocks every SRAM from leaves of the register tree, between 4.6 ps
before and 12.3 ps after the registers' mean arrival at FF (-3.9 to +8.4 ps at
SS), and hold repair needed 3,345. The flow keeps the pins on the net.

Repair
------

About 4,950 hold buffers went in, 3,367 after the tree and 1,583 on the
global routes. Most of them sit on the port inputs, whose minimum input delay
is 0 from the mean clock arrival, on the scan chains (QN straight to SI), and
on the SRAM inputs, which need 50 ps of hold.

.. code-block:: text

   cts: before repair
   worst slack max 137.0
   worst slack min -30.2
   route: global route after repair
   worst slack max 184.4
   worst slack min 9.7

Routing
-------

Global routing ends without overflow, after starting from 4,267 tracks short on
2,176 edges. The tightest spot is again in the tag channel, at 92% of what
detailed routing can fill. Detailed routing ends with no marker in 25 s, and
the check after fill finds none either.

.. code-block:: text

   Total          1926921        347236           18.02%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (41.0, 94.6) (43.3, 96.9) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.
   finish: 0 wiring faults
   finish: 0 router markers
   finish: 0 antenna violations
   finish: 24010 cells of 4288 um2 without taps and fill, 94 SLVT (0.4%)

Every row is filled with decap cells and fillers of all three thresholds,
41,412 instances in all. The kit's LEF has no antenna rules, so the antenna
check finds nothing, as expected.

Results
-------

==================================== ============ ============ ============ ============
Figure                               Placement    Clock tree   Global route Routed
                                     (run 004)                              (extracted)
==================================== ============ ============ ============ ============
setup WNS at SS (ps)                 +165.0       +185.5       +184.4       +212.7
setup TNS at SS (ps)                 0            0            0            0
hold WNS at FF (ps)                  +3.7 ideal   +10.0        +9.7         +8.1
clocks                               ideal        propagated   propagated   propagated
utilization                          50.9%        52%          53.3%        53%
router markers                       not run      not run      not run      0
==================================== ============ ============ ============ ============

The worst setup path runs from the input queue's ``waiting`` flags through
the counter unit's read select into the counter macro's read address. The
worst hold ends on a scan input of the input queue.

Not done
--------

* No useful skew. The tree is balanced, and the timing views carry its
  latency of 232 ps at SS.
* Hold keeps 8 ps at FF in the slice alone. Flat timing across the two levels
  may read a few ps worse and has not been run.
