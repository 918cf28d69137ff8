015: top through sign-off's slack and electrical checks
=======================================================

The layout of run 012 was taken through sign-off's slack and electrical
checks, and rebuilt from its floorplan after each finding, with the tools'
setting that ends the repair's crosstalk buffering. The slice is read as its
routed views, which are older than the slice RTL of this commit, so the top
must be run again from its floorplan once the slice is rebuilt.

Findings
--------

* With the crosstalk buffering ended, slews passed, and hold failed at FF by
  42.8 ps, from ``u_slice_7`` into station 3's outbound registers, a path that
  the flow timed at +32.1 ps. Sign-off's reader had taken the nodes of the
  slice branches' nets, which bore the names of their buffers, for pins, and
  left the nets without wire:

  .. code-block:: text

     [WARNING STA-1652] .../parasitics/FF.spef line 1126930, pin
         slice_clock_1_feed_1:46 not found.

  The branch buffers and repeaters now have names of their own.

* Then electrical passed, and slack failed on one end, at FF in both modes:

  .. code-block:: text

     fail hold/func/FF: -0.00301 ns (at least 0), scan_in[1] to
         u_steering.lane0_line[306]$_DFF_P_/SI; 1 of 70065 endpoints miss

  The flow had that end above its hold margin of 10 ps, and fabric inputs into
  port registers came out at +0.9 to +3.9 ps in sign-off, inside the margin in
  the flow too. The hold margin is now 20 ps.

Layout
------

.. code-block:: text

   Total         21643547       5722301           26.44%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (228.0, 342.0) (230.3, 344.3) um: 98% of what
       detailed routing can fill; 0.0% of the die is above 100%.
   route: 0 markers after detailed routing
   finish: 0 wiring faults
   finish: 0 router markers

The tightest gcells lie at the spine's east edge beside slice 3. The pass with
a hold margin of 10 ps left one M7 track short there after repair, which the
detailed router cleared. The chains are traced in the final layout through
buffers and inverters: chains 0 to 7 hold 4,197 to 4,203 top flops, one
lockup latch and both slice chains, and chain 8 the 53 ``clk_reg`` flops,
which is every scan flop.

Timing in the flow, extracted, with propagated clocks:

===== ====== ============== ========= =============
Mode  Corner Setup WNS (ps) Setup TNS Hold WNS (ps)
===== ====== ============== ========= =============
func  SS     +114.4         0         +33.2
func  FF     +325.7         0         +13.7
shift SS     +4,425.1       0         +32.6
shift FF     +4,636.2       0         +3.8
===== ====== ============== ========= =============

The worst setup path runs from ``mem_ready`` into the scheduler's
``eligible_mem``. Port registers of ``clk_core`` lie within 26.7 ps of the
mean arrival (663.4 ps at SS), and the largest clock slew at a register is
48.6 ps at SS. The worst hold in shift is a scan hop in the steering lanes.

Sign-off's slack and electrical checks on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1054 s
   FAIL  slack        34 of 36 items passed, 1059 s
           fail hold/func/FF: -0.001263 ns (at least 0), scan_in[1] to
               u_steering.lane0_line[306]$_DFF_P_/SI; 1 of 70065 endpoints miss
           fail hold/shift/FF: -0.001263 ns (at least 0), ...
   figures: period_ns=1.176 setup_slack_ns=0.11996 hold_slack_ns=-0.001263

The one end that misses is the first flop of chain 1, behind its scan input.
Sign-off takes the input's reference at 378.9 ps at FF and the flow at
386.5 ps, and the flow's wires on this path are 3.7 ps slower, so the flow
still read it above its margin. Either a hold margin of about 30 ps, or a
flow that takes the port reference as sign-off does, should close it; neither
has been run.

================================ ========== ========== ==========
Figure                           Run 012    Names      Hold 20 ps
================================ ========== ========== ==========
cells (no slices, taps, fill)    154,799    141,703    142,196
cell area (um2)                  24,282     22,730     22,801
SLVT share                       17.8%      19.0%      19.1%
hold buffers                     12,815     14,732     15,533
sign-off setup WNS (ps)          +75.5      +121.9     +120.0
sign-off hold WNS (ps)           +9.8       -3.0       -1.3
================================ ========== ========== ==========

The first column's sign-off figures are from run 012's first pass. Of the
15,533 hold buffers, 6,270 follow an input port, 6,780 a flop (scan hops among
them), 869 a slice output and 1,614 other logic. The ``scan_en`` tree has
1,766 buffers and inverters, with 66 loads at most on a net. The clock tree is
the one of run 011.

Not done
--------

* No whole sign-off run, so no DRC, LVS, IR drop, equivalence or crossing
  check of the top.
* The port register spread and clock slew are measured in the flow at SS only;
  clock slew at TT is bounded by that at SS. Sign-off's clock check was not
  run.
