033: ECO 1, the stage on the released top
=========================================

The ECO stage (``make eco1-final``) was built up on the 1.0 top of run 031 in
five layouts, each judged by the flow's logs and, from layout 3 on, by
sign-off's slack check of the finished layout, which the hold stage reads.

Cones. Simulating both syntheses over 8,192 random leaf values found 74
changed ends. The first proof of the old synthesis with those cones copied in
against the new synthesis found 6 more (``u_reg_port.reg_ack``, two bits of
``core_index`` and three of ``reg_rdata``), whose difference needs an address
of 0x30 or 0x34 together with an idle handshake, which random values hit
about once. The second round passed. A structural comparison of the cones
had first named 15,970 ends, since synthesis rebuilds the logic of a whole
unit differently after any change in it, and was dropped.

=================================== ======== ======== ======== ======== ========
Layout                              1        2        3        4        5
=================================== ======== ======== ======== ======== ========
start                               finished finished final    final    final
stall flops from their port stage   170 um   170 um   170 um   3 um     3 um
farthest clock leaf of a new flop   163 um   109 um   23 um    23 um    23 um
clock slew at most (flow, SS)       141 ps   75.0 ps  54.1 ps  49.4 ps  49.1 ps
hold buffers of the hold stage      not run  not run  not run  212      1
=================================== ======== ======== ======== ======== ========

* Layouts 1 and 2 tried the script on the finished 1.0 top (before its hold
  stage). With only leaves near the port registers' mean, and four new flops
  to a leaf, counter flops went to leaves up to 163 um away. Layout 2 let
  the counters, which are not port registers, take the nearest leaf of any
  arrival, and still reached 109 um at four to a leaf.
* Layout 3 ran on the final 1.0 top, with five flops to a leaf. Its new flop
  names were written without the escapes that the netlist reader gives the
  start's, so the DEF held ``count[0]`` beside ``count\[8\]``, and the stall
  flops lay 170 um from their port registers, pulled toward the counters.
  It was stopped, the names are escaped since, and a new port register is
  placed by its input side alone.
* In layout 4 the 1.0 hold stage took 140 start ends behind input ports
  under its 28 ps target and added 212 buffers. Sign-off's own slack check
  of the same finished layout read those ends as in 1.0 (+11.2 ps at worst).
  The new clock sinks had moved the reference register that the session's
  constraints pick, so the session's offset from sign-off's reckoning went
  from +22.7 ps (release 1.0) to about -7.7 ps. The stage then stopped on the
  scan hop from ``u_reg_core.u_lines_in.count[9]`` to the stall flops, 190 um
  long. The hold stage now takes only the ECO's registers, raised by their
  shortfall in sign-off's own reckoning, and each group of new flops is
  stitched behind its own nearest chain flop.
* In layout 5 the hold stage first stopped on two slews at SS: the stall
  flops (SDFHx1) drove their samples 190 um to the counters (440 ps against
  320), and the 64 counter flops' scan enables hung on one ``scan_en`` leaf
  (409 ps). The stage now gives the stall flops SDFHx4 and the new scan
  enables five buffers of their own, and it raised ``u_queue_mem.stall``
  from +3.0 ps to the 10 ps target with one hold buffer.

.. code-block:: text

   eco cones: the patched netlist is proved equal to the new synthesis in round 2
   eco1: 2 flops stitched between u_queue_mem.write_ptr\[0\]$_SDFFE_PP1P_ and u_queue_mem.port_valid$_SDFF_PP0_, 2.2 um from the host
   eco1: 64 flops stitched between u_reg_core.u_lines_in.count\[9\]$_SDFF_PP0_ and u_reg_core.u_lines_in.count\[6\]$_SDFF_PP0_, 3.3 um from the host
   eco1: 261 start cells removed with their dead cones
   eco1: 1169 nets rerouted, 671 cells added, 261 removed
   eco1: func hold at FF read from sign-off, 10 ends listed, worst 3.0 ps
   eco1: u_queue_mem.stall$_SDFF_PP0_/D needs 7.0 ps more hold at FF
   eco1: 2 port registers sized up, 5 scan enable buffers added

Against the synthesized delta (605 gates and 66 flops added, 238 gates left
without loads), the stage added the 671 cells, one hold buffer and five
scan enable buffers, and removed 261 start cells: the 238 gates' layout
counterparts with the repair and hold buffers in their cones. No start cell
moved, none was resized, and the edit stage rerouted 1,169 nets.

Not covered here: the layouts before the last were judged only by the flow's
logs and sign-off's slack check, not by a whole sign-off run.

Rerouted nets against the frozen check
--------------------------------------

The edit stage counts the distinct names in its own list of nets to
reroute, which holds every net on a pin of the 671 new cells and every
input net of the 261 removed cells. Of its 1,169 nets, 671 are new, 317 are
start nets whose pin lists changed and whose wires were cut before routing,
and 181 were deleted with their dead drivers in the same step. The
frozen check of the release run (run 036) counts instead every net whose
wiring differs on any layer between the start DEF and the final DEF, and it
writes only the count. A script that applies the same rule to the two DEFs
gets its 1,266 exactly. Every net of the stage's list is among them, and 97
more nets make the difference.

=========================================== ===== ===================================================
Class (frozen check only)                   Nets  Example
=========================================== ===== ===================================================
deleted with its removed driver             80    ``eco_hold_net_2166396``, ``u_reg_core._155_``
made after the edit stage                   6     ``eco1_hold_net_066408``, ``eco1_scan_en_net_066409``
neighbour moved in the edit stage           9     ``clknet_12_0_0_clk_core``, ``u_reg_core._258_``
neighbour moved in the edit and hold stages 1     ``u_queue_mem._03578_``
neighbour, only vias or patches changed     1     ``u_reg_core._257_``
=========================================== ===== ===================================================

* The 80 are the old D nets of the 80 moved ends. Each joined a removed
  gate or a 1.0 hold buffer to its end alone, as in the start's
  ``- eco_hold_net_2166396 ( eco_hold_2169209 Y ) ( u_reg_port.core_index\[0\]$_DFFE_PP_ D )``.
  The dead logic step deletes such a net with its driver but lists only
  the driver's inputs, so these wires go without being counted. The 181
  deleted nets that are counted were inputs of other removed cells.
* The 6 are made by the hold stage, after the count, for the hold buffer
  on ``u_queue_mem.stall`` and the five scan enable buffers
  (``eco1: 1 hold buffers added``, ``eco1: 2 port registers sized up, 5
  scan enable buffers added``). The hold stage reroutes without a count of
  its own.
* The 11 neighbours keep their pins in every layout, and the router moved
  their wires while it rerouted the edited nets. Seven lie among the new
  cells in the south-west corner, where 632 of the 671 stand, including the
  clock tree nets ``clknet_11_0_0_clk_core`` and ``clknet_12_0_0_clk_core``.
  Two are long vertical nets (``_10493_`` at x = 122 um, ``net15518`` at
  x = 190 um) whose M6 jog moved up by 0.19 um. ``u_queue_mem._03577_`` and
  ``u_queue_mem._03578_`` lie beside the stall flops, and the second moved
  again in the hold stage. ``u_reg_core._257_`` differs only in one patch,
  ``RECT ( 5 -9 23 9 )`` in the start and ``RECT ( 5 -9 41 9 )`` after.

No net is in the stage's count alone, and no power or ground net differs.
The comparison was made with

.. code-block:: text

   python3 scripts/eco_rerouted.py build/iwc_top/final/iwc_top.def build/iwc_top_eco1/final/iwc_top.def \
       build/iwc_top_eco1 --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
       --report build/signoff/iwc_top_eco1-release/report.json

   ECO stage: 1169 nets rerouted in its log, 1169 in the rebuilt list
   frozen check's rule: 1266 nets with changed wiring, 1266 in the sign-off report
   in the frozen check's count only: 97
   in the stage's count only: 0

It read the ECO stage's files as laid anew for run 036 (whose edit log
gives the same 1,169 as this run) and the frozen check of run 036's release
run in ``build/signoff/iwc_top_eco1-release``. The stage writes no list of
its nets, so the script rebuilds it from the edit stage's DEF and its lists
of added and removed cells, and it stops unless the rebuilt list gives the
logged count. The rebuilt list is held to the stage by that count, not name
by name. The router does not say which neighbours it ripped up or why, so
the reason for each of the 11 moves is not established.
