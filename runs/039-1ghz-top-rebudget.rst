039: first grade top, first flat run and the one rebudget
=========================================================

The grade's top was built once from release 1.1's sources at 1.000 ns, with
the 1.x flow settings and the grade slice of run 038, and timed flat with
that slice in all eight contexts. That first flat run gave the grade's one
revision of the slice budget. Two faults that it showed were then fixed in
the implementation: the fabric address ends of the top, and the slice's
utilization after the revision.

First top
---------

``make iwc_top_1ghz-final`` took 42 min on 4 threads, 27 of them in the
slack check of sign-off that gives the hold stage its parasitics.
Synthesis gave 90,114 cells (1.1: 90,418) with 0.9% SLVT.

=================================== ============ ============
Stage (flow, func)                  Setup at SS  Hold at FF
=================================== ============ ============
placement, after repair             +54.5 ps     +6.2 ps
global route                        +51.9 ps     n/a
clock tree, after repair            +3.9 ps      +2.6 ps
routing                             +7.5 ps      +18.3 ps
finish                              +39.6 ps     +5.6 ps
sign-off's slack check, finished    +45.8 ps     +3.6 ps
hold stage (448 buffers, 360 ends)  -16.9 ps     +17.3 ps
=================================== ============ ============

The top's abstract equals release 1.1's (``make grade-abstract-check``:
353.646 x 833.76 um, 2,416 pins, 2,621 shapes).

First flat run
--------------

``make grade-flat-first`` timed the final layouts flat (tables in
``runs/1ghz/flat/before``). Every slice boundary path is positive in all
eight contexts, the least being ``scan_in`` of ``u_slice_4`` at +128.9 ps of
setup and ``ib_data`` of ``u_slice_2`` at +27.6 ps of hold. Hold inside the
slices is +7.1 ps. The work list's classes on the same layouts
(``make grade-worklist`` pointed at them) leave three failing endpoints,
all in the class ``fabric ports``:

.. code-block:: text

   flat  func  ss  setup fabric ports   3  -24.3  -37.4  in0_addr[6] -> u_port_in0.g_slot[1].payload[0]$_DFF_P_/D
   top   func  ss  setup fabric ports   2  -21.4  -28.8  in0_addr[6] -> u_port_in0.g_slot[1].payload[0]$_DFF_P_/D

The spine hops, the drain readys and the slice's own paths, which failed in
the work list (run 037), all met once the levels were built for 1.000 ns.

Fabric address ends
~~~~~~~~~~~~~~~~~~~

``payload[0]`` to ``payload[2]`` of each port stage slot hold the line
hash, the XOR of 14 address bits, which synthesis built of three full
adders in a row. At SS the path from ``in0_addr[6]`` was:

.. code-block:: text

   input delay from the reference register   470.0
   port buffer                                20.0
   three full adder sums (SLVT)              226.6   53.1 + 72.4 + 101.1
   four hold buffers                         153.5
   capture clock 87.1 ps before the reference register (5% derates on about 650 ps)
   slack                                     -16.9

At FF the shortest bit passes only two of the adders, and the same end needs
about 60 ps of delay for hold, so the hold buffers sit in front of the
register on every bit of the hash. The hold stage raised these ends from
+9.4 to +32.5 ps, which took them under zero for setup.

Two fixes were tried on that cause:

* Synthesis of the grade's top without ``FAx1``, the library's only full
  adder, whose sum output has a single drive. The hash then needs XOR gates,
  but the output queues' counts of stored lines, which the drain readys
  reach, became chains of AO33 gates. The top then missed by 44.4 ps after
  the clock tree, from ``llc_ready`` to ``u_scheduler.eligible_llc[4]``,
  where the first top had +3.9 ps, and the build was stopped there. The
  setting was withdrawn.
* A hold stage that puts each buffer where the setup slack through it at SS
  is at least a floor, on the end's own pin if it has the room, or else on
  the first pin further back on the end's short path that has it
  (``ECO_SETUP_FLOOR`` in ``flow/iwc_top/eco.tcl``). Tried on this run's
  finished layout and sign-off parasitics, a floor of 40 ps left setup at
  +11.5 ps with every end raised to the target, and 50 ps left +25.3 ps
  with one hash end at +24.5 ps of hold, under the 28 ps target. The grade
  takes 45 ps, so that about 15 ps remain after a buffer of 30 ps. Without
  the option, the 1.x top's hold stage gave the same DEF, netlist and SPEF
  as before in a scratch folder.

Rebudget
--------

``make grade-budget`` applies the first budget's rule to the first flat run:
each port's slice and top needs from the slice alone and flat, with the
spare split evenly. Both are derived from ``runs/1ghz/flat/before/bits``;
``runs/1ghz/revised/budget.csv`` holds the table, and
``constraints/1ghz/iwc_slice_budget.tcl`` is its copy. The ports that moved
by 30 ps or more:

=============== ====== ===== ======= ========== ======== ======
Port            Dir.   First Revised Slice need Top need Spare
=============== ====== ===== ======= ========== ======== ======
ob_req          output 525   465     234.7      156.2    609.1
ob_beat         output 650   600     225.7      417.4    356.9
ob_accept       input  540   585     204.4      364.5    431.1
ib_data         input  615   580     228.7      378.8    392.5
ib_credit       output 465   435     284.6      150.5    564.9
cfg_flush       input  530   560     204.3      321.1    474.6
=============== ====== ===== ======= ========== ======== ======

All in ps. ``make grade-constraints-check`` now also derives the revision
again from the kept tables and compares it with the table in use; a copy of
the table with ``ib_valid`` at 999 ps failed that comparison.

Slice against the revised budget
--------------------------------

Built with the 1.x flow settings, the slice read 53.5% at the routed
utilization target (4,463 um2 of cells), over the 53% limit, against 52.9%
in run 038. The extra area was hold buffers, 6,102 against 4,511:

* 4,128 of the hold buffers sat on the scan inputs, and 4,095 of those on
  hops between flops behind different clock gates. Hops between two leaves
  of one gate took 33, and hops within a leaf 2.
* The chains are stitched by location in bands of 5.4 um, so neighbouring
  flops of the drain buffer's six gated entries follow each other, and each
  hop sees the skew between two gated branches. How many of those hops need
  a buffer moves from build to build with the tree.

``flow/iwc_slice/scan.tcl`` gained ``SCAN_ORDER=gate``, which keeps the
flops of each clock gate together in the same serpentine order, and the
grade's slice uses it (16 groups). The 1.x slice keeps the order by
location, and rebuilt from synthesis in a scratch folder with the changed
script it gave byte-identical netlist, DEF, SPEF, SDC, LEF and Liberty, and
a GDS whose geometry KLayout's layout comparison finds identical (only the
dates in the file differ).

====================================== ============ ============
Slice                                  By location  By gate
====================================== ============ ============
hold buffers inserted by the flow      6,102        1,977
of them on scan inputs                 4,128        57
routed cell area                       4,463 um2    4,158 um2
utilization target                     53.5% (fail) 52.0%
setup / hold at finish (flow)          +26.9 / +5.3 +62.7 / +9.2
====================================== ============ ============

Not covered here: the top of this run was judged by the flow's reports, the
slack check of its finished layout and flat timing, not by a whole sign-off
run. It is rebuilt on the re-closed slice in run 040.
