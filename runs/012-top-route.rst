012: top routed to GDS
======================

The top is taken from the clock tree of run 011 through global and detailed
routing, fill, extraction and its final reports to GDS (``make
iwc_top-final``), with the slice read as its routed views and merged in from
its own GDS. Those views are older than the slice RTL of this commit, so the
top must be run again from its floorplan once the slice is rebuilt. From the
pins to the GDS the flow takes about 10 minutes on 4 threads, most of it in
placement and the clock tree.

Routing
-------

The top routes signals on M2 to M7 and the clock on M5 and M6, with the grid on
M8 and M9. Global routing repairs slew with a margin of 15%, then setup at SS
and hold at FF, in the functional mode and with ``scan_en`` at 1, and routes
again.

.. code-block:: text

   Total         21644176       5638362           26.05%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (228.0, 343.1) (230.3, 345.4) um: 91% of what
       detailed routing can fill; 0.0% of the die is above 100%.
   route: 0 markers after detailed routing
   route: 0 antenna violations
   finish: 0 wiring faults
   finish: 0 router markers

The kit's LEF has no antenna rules, so the antenna check cannot find a fault.
Every row is filled.

The chains are traced in the final layout, through buffers and inverters:
chains 0 to 7 hold 4,197 to 4,203 top flops, one lockup latch and both slice
chains, and chain 8 the 53 ``clk_reg`` flops, which is every scan flop.

Timing
------

Final timing in the flow, extracted, with propagated clocks:

===== ====== ============== ========= =============
Mode  Corner Setup WNS (ps) Setup TNS Hold WNS (ps)
===== ====== ============== ========= =============
func  SS     +62.8          0         +13.7
func  FF     +327.2         0         +9.3
shift SS     +4,346         0         +13.7
shift FF     +4,610         0         +8.3
===== ====== ============== ========= =============

The worst setup path is a fabric input into an input port register. Port
registers of ``clk_core`` lie within 32.4 ps of the mean arrival (645.8 ps at
SS), and the largest clock slew at a register is 47.9 ps at SS.

A first pass through these stages passed sign-off's slack check (setup
+75.5 ps, hold +9.8 ps) and failed its electrical check twice:

.. code-block:: text

   fail slew/func/SS: 222 pins over; worst u_station_0.g_slice[1]
       .u_outbound.high_data[14]$_DFF_P_/SE 0.3422 ns (at most 0.32)
   fail port_buffers: 63 ports meet logic with no buffer or pad between:
       fb_data[0], fb_data[10], ...

The flow's own extraction had found no slew over the limit. The last nets of
the ``scan_en`` tree are now repaired with a margin of 15%, and every port
gets a buffer before global placement, as in the slice. The layout above is
the one after these changes. Run 015 takes it on to sign-off's checks.

Size
----

=================================== ========== ========== ==========
Figure                              Placement  Routed     First pass
=================================== ========== ========== ==========
cells (no slices, taps, fill)       118,097    154,799    159,403
cell area (um2)                     20,565     24,282     24,579
SLVT share                                     17.8%      20.9%
=================================== ========== ========== ==========

Design repair on global routes added 24,661 buffers in 23,778 nets, most of
them on nets over and into the slices against crosstalk, which no limit asks
for, and setup repair took 4,504 out again (38,296 and 12,132 in the first
pass). Of the 12,815 hold buffers, 9,118 follow an input port.

GDS
---

The GDS merges the kit's cells and the slice's own GDS, whose SRAMs are empty
cells. Without the slice's LEF the reader took the mirrored slices a slice's
width too far west (die from x = -113.9 um), so every LEF is now named by its
full path. The merged die is 353.646 x 833.760 um with eight slices.

Not done
--------

* Sign-off's checks on this layout, and its last changes: run 015.
* No whole sign-off run, so no DRC, LVS, IR drop, equivalence or crossing
  check of the top.
* The port register spread and clock slew are measured in the flow at SS only;
  clock slew at TT is bounded by that at SS.
