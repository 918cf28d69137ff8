007: top placement with timing repair
=====================================

The top was synthesized with the borders of every ``iwc_station`` kept, as in
the trial of run 006, and taken from floorplan to global route on the slice
views that the slice flow now writes itself. Placement repairs the design and
then setup timing on the placement's wire estimate. Timing is at SS with ideal
clocks.

The slice views are provisional. They are written from the placed slice with
ideal clocks and placement parasitics, one corner in each session, from the
slice's functional constraints read without the driving cell on the inputs.
They stand in until the slice is routed. The top constraints no longer derate
the SRAM cells, which do not exist at the top. The 5% derates stay, and the
slice keeps its 10% on the SRAM views, which its timing views carry.

Timing
------

.. code-block:: text

   place: after design repair
   worst slack max -788.8
   tns max -2485717.6
   place: after timing repair
   worst slack max 82.6
   tns max 0.0
   worst slack min -17.8

Design repair alone leaves the top where runs 005 and 006 stood, with the
feedback credits worst. In the first pass of timing repair, sizing and
threshold swaps took the TNS from 2,486 ns to 8.4 ns and the WNS to -534 ps.
Rebuilding 527 cones of logic took the rest. In all, 51,445 cells were
resized (30,681 of them to another threshold), 1,420 buffers removed and 795
added. SLVT cells are 16.4% of the top's cells, within the specification's
32%.

================================ ========== ============= =============
Figure                           Run 006    Design repair Timing repair
================================ ========== ============= =============
cells in synthesis               89,908     89,908        89,908
placed WNS at SS (ns)            -0.789     -0.789        +0.083
placed TNS at SS (ns)            not kept   -2,485.7      0.0
global route WNS at SS (ns)      -0.616     not run       +0.114
cells after placement            113,520    not kept      112,595
cell area after placement (um2)  18,016     not kept      17,702
SLVT share                       not kept   not kept      16.4%
================================ ========== ============= =============

Worst paths
-----------

The five worst endpoints after placement, with the time of each path split
into logic, buffers and wire by the router's failing-path report:

====== ============================================ =================================== ===== ====== ==== ======== ===========
Slack  End                                          Start                               Logic Buffer Wire Distance Class
(ps)                                                                                    (ps)  (ps)   (ps) (um)
====== ============================================ =================================== ===== ====== ==== ======== ===========
82.6   ``u_scheduler.eligible_mem[7]``              ``mem_ready`` (470 ps input delay)  282   164    115  320      port, logic
104.8  ``u_station_3...u_inbound.ib_data[148]``     ``u_steering.lane0_line[196]``      141   572    233  810      inbound lane
109.1  ``u_feedback.credit[8]``                     ``u_feedback.u_port.head_slot``     362   273    312  255      logic
109.6  ``u_scheduler.eligible_llc[5]``              ``llc_ready`` (470 ps input delay)  249   189    107  322      port, logic
112.5  ``u_station_3...g_entry[2].line[422]``       ``u_steering.lane0_line[422]``      61    627    247  711      inbound lane
====== ============================================ =================================== ===== ====== ==== ======== ===========

Of the 28 endpoints within 200 ps of failing, 19 are spine paths, where
buffers and wire take 70 to 100% of the path: the inbound lanes, the outbound
lanes, the requests, grants, feedback records and configuration between the
south region and station 3, and the core reset to the far slices. The other 9
are logic and port paths:

* ``mem_ready`` and ``llc_ready`` through the queue's ``accept`` into the
  scheduler's credit count, ``room`` and ``eligible`` registers
  (``iwc_output_queue``, ``iwc_drain_scheduler`` section CREDITS). These
  fabric inputs do not end on a port register.
* The feedback port stage's head slot through the hash into the per-slice
  credit count (``iwc_feedback_router``), 14 gates and a route 3.4 times the
  distance.
* The station buffer's read pointer into the slice boundary register
  (``iwc_inbound_buffer``), 126 ps.
* The output queue's ``stored`` count and the 32-bit event counters of the
  register block, 137 ps and more, which need no change.

Lanes
-----

The inbound lane from the steering register to the station 3 buffer entries
and boundary registers runs 810 um with no register, as planned. It costs
about 59 ps of clock-to-output, 806 ps of buffers and wire in nine to ten
stages of BUFx2 and BUFx3 that design repair placed for slew, and 40 to 140 ps
of the station's write select. The outbound lane from the station 3 gearbox
(``drive_valid``) to ``u_queue_llc.port_payload`` runs 811 um through the AND-OR
of stations 2, 1 and 0 and the queue's input select: 264 ps of logic and
657 ps of buffers and wire, 162 ps of slack. On the global routes' estimate
the two keep 141.9 ps and 163.0 ps. No lane needs a register at this stage.

The margin left for the clock tree is about 100 ps on the inbound lane. A
trial tree outside the flow could not measure it. The provisional views give
each slice's clock pin the whole clock net of the slice (1,100 fF). The tree
builder's defaults ran to 55 levels and 1.7 ns of insertion. With a 40 ps
skew limit and BUFx12 roots it still reached 40 levels, about 1.0 ns of
insertion and 1.3 ns of slew on the eight nets into the slice clock pins. On
that tree the inbound lane was 2.4 ps short and the outbound lanes kept 44 ps
and more. Views written after the slice's own tree are needed before the
top's tree means anything.

Global route
------------

.. code-block:: text

   Total         21789856       4864414           22.32%             0 /  0 /  0

================ ============ ============ ============ ============
Cut in the spine M5, run 006  M7, run 006  M5, run 007  M7, run 007
================ ============ ============ ============ ============
foot             27.7%        51.9%        28.4%        30.1%
pair 0           not kept     not kept     33.0%        33.4%
pair 1           not kept     not kept     31.0%        32.8%
pair 2           not kept     not kept     30.3%        32.6%
pair 3           not kept     not kept     16.0%        18.7%
================ ============ ============ ============ ============

The tightest spot, in the spine at pair 0, is filled to 87% of what detailed
routing can take. Every cut stays under the 75% of the M5 and M7 tracks that
"Ronaldsay-IWC design review", item R6, allows.

Power sources
-------------

The grid is fed at 567 points (285 VDD, 282 VSS) on the M9 straps under 189
bumps of a 40 um checkerboard. The power grid stage writes them as a
``[power]`` part, and a copy is kept with the flow for the sign-off
configuration to include. The specification's section "Power" assumes 150 um
per net, VDD and VSS half a pitch apart. The grid here is denser, and the
pitch has not been settled.

Checks
------

The floorplan check passes on this placement and fails on the misplaced case,
as it must. The picture of the placed top is from this run. The early sign-off
run on the new netlist passes its constraint checks (lock, exceptions, sdc,
constrained). It judges no path into a slice, because the sign-off
configuration names the routed slice's views, which do not exist yet.

Not done
--------

* The slice views are provisional: ideal clocks inside the slice, placement
  parasitics, and a clock pin that carries the slice's whole clock net.
* No clock tree in the flow, so skew and on-chip variation on the clock
  paths, which take from the lanes' 100 ps, are not judged.
* Hold at FF is read with ideal clocks only: 17.8 ps short, on fabric inputs
  that go straight to port registers with no delay. No hold repair.
* The trial trees were diagnoses outside the flow, not a stage of it.
* No detailed route, extraction, IR drop analysis or sign-off run.
