034: ECO 1 signed off
=====================

On a new machine, the build was laid anew from commit cd4f28d: the slice and
the 1.0 top (``make iwc_slice-final iwc_top-final``, 29 minutes), the slice's
whole sign-off run, the ECO stage (``make eco1-final``, 17 minutes) and then
the ECO's whole run with ``--record`` on 12 threads (110 minutes). The ECO
stage gave the same layout as in run 033: its list of removed cells and added
flops matched ``flow/iwc_top_eco1/frozen.toml`` byte for byte, and the ready
path figures and the picture of the south region came out unchanged.

.. code-block:: text

   SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iwc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen   7 of 7 items passed (ports, pins, pin_order, outline, placement, clock_tree: 0 changes)
   PASS  goals    cells_added 677 (671 to 738), cells_removed 261 (238 to 297), cells_moved 0 (at most 0)
   PASS  levels   iwc_slice: build/signoff/iwc_slice/report.json says PASS
   N/A   record   18 figures were written to runs/signoff.csv, not compared

================================== ================= =================
Figure                             1.0 (run 028)     1.1 (this run)
================================== ================= =================
setup at SS, func                  +120.1 ps         +120.1 ps
hold at FF, func                   +11.2 ps          +11.2 ps
hold at SS / TT, func              (not recorded)    +19.7 / +13.0 ps
port skew at SS, ``clk_core``      (not recorded)    24.3 ps (58.8)
clock slew at TT                   (not recorded)    32.6 ps (60)
signal slew at SS                  (not recorded)    289.4 ps (320)
static drop VDD / VSS              1.20% / 1.28%     1.20% / 1.28%
power at TT, ``workload``          516.6 mW          515.6 mW
synthesized cells, ``synth_cells`` 89,900            90,410
cell area                          22,488 um2        22,541 um2
mutants, all / control             96.7% / 100%      96.7% / 100%
================================== ================= =================

The worst setup path at SS is the 1.0 one, from a station's outbound stage
to ``u_queue_mem.port_payload[493]``. In sign-off's slack check of the
finished layout before the hold stage, the worst was the new path from
``u_queue_mem.stall`` to ``u_reg_core.u_stalls_mem.count[31]`` at +93.3 ps,
a 190 um wire and a 32-bit increment. The hold stage's SDFHx4 stall flops
lifted it past the 1.0 path. The worst hold ends at FF are the fabric
address inputs of ``u_port_in0``, as in 1.0. The worst signal slew is on
an ECO gate of the counters (``eco1_gate_181``, 289.4 ps).

The goals count 677 added cells: the 671 copied from the new synthesis, the
hold stage's one buffer and the five ``scan_en`` buffers. The 261 removed
cells are the 238 synthesized gates' counterparts with the repair and hold
buffers of their cones. Both match the ECO stage's own count (run 033).

Mutants: the draw was that of run 032. Mutant 11 (the reset of
``u_steering.lane1_target``) survived again. Mutant 101 (``send_first`` of
``u_slice_7.u_drain`` held at 1), a survivor of the control draw in run 032,
was proved equivalent in this run, so the control figure is 20 of 20 with
one proved equivalent. Neither the patched RTL nor the bench changed
between the two runs, and we have not found why the verdict did. The gearbox
argument of run 032 says that no top port can see it, which agrees with the
proof, and we keep mutant 101 on the list of the bench's weaknesses.

Not covered here: the DRC deck ran on 605 of the top's 3,024 windows, ASAP7
has no LVS deck, and the slice is timed by its Liberty views in this run.
Flat timing of the ECO'd top with the 1.0 slices is the project's own check
(``make eco1-checks``), run on the same layout: every boundary path positive
at SS and FF in both modes, least setup +172.9 ps and least hold +25.3 ps,
whole-design hold +9.2 ps inside the slices, as in release 1.0.
