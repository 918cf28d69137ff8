004: first placement of the slice
=================================

The slice was placed on the outline of run 003: power grid, scan flop swap,
a first placement without timing for the chain order, two chains stitched by
location, port buffers, timing-driven global placement, design repair and
detailed placement. Timing is at SS with ideal clocks, the boundary budget of
588 ps on every port, 35 ps of setup uncertainty and the derates of the
constraints.

.. code-block:: text

   worst slack max 165.0
   tns max 0.0
   worst slack min 3.7
   place: 18891 cells of 3813 um2 without taps, 66 SLVT (0.3%)
   place: scan_en reaches 7298 pins through 419 buffers, at most 48 pins on one net

The target for this stage was a slack no worse than about -59 ps. Every
endpoint meets timing with 165 ps or more, so no RTL path has to be shortened
for placement.

Worst paths
-----------

========================================== ========================================= ===========
Start                                      End                                       Slack (ps)
========================================== ========================================= ===========
``u_drain.port[1].send_pointer[2]``        ``u_drain.ob_data[64]`` and 100 more bits 165.0
``u_tagpipe.u_tag_ram_0.u_macro``          ``u_tagpipe.u_tag_ram_0.u_macro/ce_in``   208.5
``u_inq.issue_one_hot[1]``                 ``u_staging.slot_busy[10]``               220.1
``u_inq.issue_one_hot[1]``                 ``u_counter.queue_count[2]``              220.5
========================================== ========================================= ===========

The worst paths run from the drain engine's send pointer of the memory port
through the selection of one of six drain buffer entries into the outbound data
register. The select fans out to 256 bits, and repair buffers it in several
stages. Next come the tag pipeline's decision cycle (240 ps of tag macro
access, tag compare, victim selection and the enables of the tag macros for
the write-back) and the input queue's dispatch into staging and the counter
unit's read port.

Routing room in the tag channel
-------------------------------

A trial global route of the first placement on this outline, outside the flow,
ended with 7 tracks short on 7 edges, all in the channel between the counter
macro and the tag column, where the pins of both face each other:

.. code-block:: text

   [INFO GRT-9011] Tightest area (37.6, 87.8) (39.9, 90.1) um: 105% of what
   detailed routing can fill; 0.1% of the die is above 100%.

Global placement now fills that channel to half its rows at most. The screen
is removed before legalization, since taps stand in the channel.

================================== ================ ================ ================
Figure                             First outline    Run 003 outline  With the screen
================================== ================ ================ ================
die (um)                           112.0 x 179.3    115.0 x 182.8    115.0 x 182.8
worst setup slack at SS (ps)       101.2            153.7            165.0
worst hold slack at FF (ps)        3.8              3.4              3.7
busiest 1% of edges, estimate      not kept         1.093            0.997
busiest 5% vertical, estimate      not kept         0.991            0.850
trial route, tracks short          not run          7                0
trial route, tightest spot         not run          105%             92%
cells, without taps                18,838           18,741           18,891
================================== ================ ================ ================

Checks
------

The floorplan check passes: utilization 50.7% at placement, no cell in a
keep-out, all 649 signal pins on the west edge on M4, every macro's pins
facing the logic, nothing above M6, and two chains of 3,642 and 3,641 scan
flops. On the case with one pin moved to the north edge it fails on that pin.
The stage itself stops on an unconstrained endpoint, a macro that is not fixed
inside the core or overlaps another, and a supply pin off its net. None
occurred.

Not done
--------

* No clock tree, so hold and the boundary budget against the real clock
  arrival are not judged. Hold at FF is read with ideal clocks only.
* No hold repair, routing, parasitic extraction or sign-off timing. The
  trial global route was a diagnosis, not a stage of the flow.
* The scan chains are checked by tracing the netlist, not by a shift
  simulation.
