005: first placement and global route of the top
================================================

The top was floorplanned, given its power grid and pins, placed and globally
routed on the netlist of run 002 with the slices as hardened blocks. The top
was placed on a provisional slice abstract: the LEF and the SS and FF timing
views were written from the slice flow's placed database with ideal clocks,
first on the 112.0 x 179.3 um outline and then on the 115.0 x 182.8 um outline
of run 003. Timing is at SS with ideal clocks.

The floorplan on the second outline:

.. code-block:: text

   floorplan: die 353.65 x 833.76 um, slice 114.97 x 182.79 um
   floorplan: spine 121.55 um (x 116.05 to 237.60), south region 90.72 um, channels 2.97 um
   pdn: 189 bumps on a 40 um array, 285 VDD and 282 VSS source points
   pins: 2316 pins on the south edge on M5, one every 3 tracks (0.144 um), clk_core at x 176.844

Station regions and buffers
---------------------------

The first placement was timing driven. Its worst paths ran from slice 6 to the
outbound registers of its own station, through 20 buffers and 1.7 ns of wire.
The placer's own buffers join no station group and so may not enter the
station regions, which fill the spine beside each pair. They were put in the
south region, and each such net ran 500 um down the spine and back. Global
placement is no longer timing driven, and the regions are removed before
repair.

Overflow at the spine foot
--------------------------

Every global route ended with overflow, all of it on vertical edges at the
foot of the spine, between the two pair 0 slices:

.. code-block:: text

   Total         21789070       6180259           28.36%             0 /  3 / 49
   [INFO GRT-9011] Tightest area (221.2, 166.4) (223.4, 168.7) um: 104% of what detailed routing can fill

A band of 10 um on each side of the foot, filled to 30% at most during global
placement, cut the cell area there from about 47% to 10 to 15% and the
overflow from 28 to 18 tracks, but did not clear it. Twice the router's rounds
did not help either: the overflow stayed between 61 and 66 tracks for 20
rounds, so the default was restored. A count of the routes that cross the foot
then found the cause in the netlist rather than the floorplan:

================================================== =====
Nets crossing the foot, by the units at their ends  Nets
================================================== =====
steering to the four stations (inbound lanes)       1,121
output queues to station 0                          1,008
output queues to station 1                            787
output queues to station 2                            425
output queues to station 3                             64
output queue cells on both sides                    1,393
other                                                 179
total                                               4,977
================================================== =====

Synthesis optimises across the station borders, so the AND-OR chain of each
outbound lane was rebuilt as a tree in the output queues, and each station's
term runs down the spine on its own wires. The plan counts one outbound lane
per port at the foot, about 2,400 wires in all. Run 006 keeps the station
borders.

================================ ========== ========== ========== ==========
Figure                           Run 1      Run 2      Band       Outline 2
================================ ========== ========== ========== ==========
slice outline (um)               112 x 179  112 x 179  112 x 179  115 x 183
placement timing driven          yes        no         no         no
placed WNS at SS (ns)            -0.866     -1.430     -1.456     -0.880
global route WNS at SS (ns)      not run    -1.393     -1.367     -0.940
overflow (tracks)                not run    28         18         49
M5 tracks used at the foot       not run    65.1%      65.5%      64.6%
M7 tracks used at the foot       not run    59.9%      61.7%      61.8%
repair buffers                   45,346     30,355     30,555     31,550
================================ ========== ========== ========== ==========

The worst placed paths run from a station's outbound registers down the lane
into the write of the output queue entries, whose select fans out to 512 bits.

Checks
------

The floorplan check passes on the placed top and fails, as it must, on the
case with slice 3 mirrored and ``mem_data[7]`` moved to the east end of the
south edge. The power grid of both nets is connected.

Not done
--------

* The slice views are provisional, with ideal clocks inside the slice.
* No clock tree, timing repair, hold repair, detailed route or IR drop
  analysis. Hold is not read.
