011: top clock tree
===================

The clock tree stage (``make iwc_top-cts``, ``5_cts``) builds one tree for
each clock, hangs the slices' clock pins on the core tree at the arrival that
their insertion delay asks for, orders the scan chains by the tree's leaves,
and repairs setup at SS and hold at FF. The slice is read as its routed views,
which are older than the slice RTL of this commit, so the top must be run
again from its floorplan once the slice is rebuilt.

Trees
-----

The tree builder takes both clocks, with the slices' clock pins taken off the
net, and balances the registers behind the 72 clock gates with the rest. The
figures below are those of the layout that run 015 signs off. The tree of run
012, built while repair still buffered against crosstalk, had 2,176 buffers in
15 levels, 602 to 645 ps of latency and 43 ps of skew. The
slice branches are built by the flow. Neither the builder's own handling of
blocks nor a trunk of our own, with the gated nets listed for the builder,
was tried.

.. code-block:: text

   Clock net "clk_core" ... Latency 627.7 - 667.6 ps, skew 39.9 ps,
       largest slew at a register 37.7 ps, wire 135039 um
   Clock net "clk_reg" ... Latency 66.2 - 66.7 ps, skew 0.5 ps

The core tree has 3,309 LVT buffers in up to 16 levels, and the register
port's 8. The skew limit of 25 ps was not reached. Each level of the trunk
costs 60 to 68 ps at SS, for BUFx12 driving about 100 um of M5, and the
branches below are padded to the farthest sinks.

Slice branches
--------------

The slice's insertion delay is read from its SS view, as the mean of the
shortest and longest clock tree path at the slew at the pin (about 218 ps).
At each pair one ``BUFx12f`` on the spine axis, level with the slices' clock
pins, drives both pins. It is fed from the tree net whose arrival brings the
slices' registers closest to the mean arrival at the station's registers, at
SS, through one repeater every 100 um and up to two more. The 24 best nets of
each pair, ranked by an estimate, are built and timed one by one.

==== ============= ========= ========= ========= ========= ========= =========
Pair Source net    Repeaters Pin, SS   Slice, SS Regs, SS  Slice, FF Regs, FF
                             (ps)      (ps)      (ps)      (ps)      (ps)
==== ============= ========= ========= ========= ========= ========= =========
0    clknet_6_3_0  0         450.3     668.3     678.3     390.6     369.9
1    clknet_5_1_0  1         449.9     667.8     677.5     397.0     379.5
2    clknet_5_0_0  2         456.1     673.9     681.3     394.6     382.0
3    clknet_3_0_0  4         460.0     677.9     681.3     402.4     382.4
==== ============= ========= ========= ========= ========= ========= =========

At SS the slices' registers come 4 to 10 ps before the stations' at every
pair. At FF they come 13 to 21 ps after them, because the slice's own tree is
a larger share of its latency there. The first try, with one buffer on nets
within 60 um, left the slices 11 to 122 ps late at SS, pair 3 the latest,
since the tree near pair 3 arrives late.

Chain order
-----------

Stitched by place alone, neighbours on a chain hung on different leaves of the
tree, and the early and late derates on the part of the tree that they do not
share made three in four shift hops miss hold at FF: the first tree took
25,527 hold buffers with ``scan_en`` at 1. Each segment between ports, latches
and slices now keeps its first and last flop and is ordered anew between them,
leaf by leaf. Shift hold then took 331 buffers, and none in the last runs,
whose functional hold repair covers the hops too, since SI keeps its hold
check with ``scan_en`` at 0.

Repair
------

================================== ========== ============ ============
Figure                             Placement  Tree, before After repair
================================== ========== ============ ============
WNS at SS (ps)                     +97.5      -1,044.6     +22.9
TNS at SS (ns)                     0.0        -7.5         0.0
hold at FF (ps)                    +6.1       -62.0        +20.0
hold buffers, functional                                   10,310
hold buffers, scan_en at 1                                 0
================================== ========== ============ ============

The hold margin is 20 ps, since sign-off read hold on fabric and scan inputs
up to 13 ps below the flow (run 015). With 10 ps the repair took 8,323 hold
buffers.

Before repair the worst paths are shift hops that the new order made long
(SI pins, timed in the functional mode too) and the inbound lanes to station 3
with the tree's skew. Most hold buffers sit on fabric inputs, whose minimum
input delay of 0 meets port registers clocked about 390 ps after the port at
FF, with 5% derates on that latency, and on scan hops.

Not done
--------

* The port register spread and clock slew are measured in run 015, at SS
  only. Sign-off's clock check was not run.
* The deep tree (about 650 ps at SS) costs hold buffers and derate. A trunk of
  our own was not tried, for the clock gates' sake.
