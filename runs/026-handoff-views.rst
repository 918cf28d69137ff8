026: hand-off of both levels and the top's views
================================================

``make handoff`` packs what chip integration receives of both levels into
``build/handoff``, from the final files that ``make signoff`` leaves, and the
top now has views of its own: an abstract LEF and Liberty at SS, TT and FF
(``make iwc_top-views``, ``flow/iwc_top/views.tcl``). While
``build/iwc_top`` was rebuilt for the new grid, the run was made on kept copies of
the final layouts of runs 019 and 023 (``/var/cache/iwc-snap``), with the
sign-off extractions of runs 019 and 024, which were of those very layouts,
and written to ``/var/cache/iwc-handoff-dev``. Commit 0cbdcec with the
hand-off files uncommitted.

The views took 40 s for the three corners on four threads, the packing about 15 s,
and a second ``make handoff`` 5 s. Where the flat-timing tables and logs were
missing, ``make handoff`` ran ``make flat-timing`` first (2 minutes), whose
tables equalled those of run 023.

.. code-block:: text

   views: iwc_top.lef written: 68 M9 straps in the supply pins, 276 M8 straps as obstructions, 552 M8 pin ends dropped
   handoff: iwc_slice: sign-off run .../signoff/iwc_slice verdict PASS, on the DEF handed off
   handoff: iwc_top: sign-off run .../signoff/iwc_top verdict OPEN, on the DEF handed off
   PASS files: all 42 there and not empty
   PASS manifest: 42 files with their sizes and sums
   PASS pin order iwc_slice west: the LEF's 649 pins are the table's, in its order
   PASS pin order iwc_top south: the LEF's 2316 pins are the table's, in its order
   PASS pin order iwc_top west: the LEF's 98 pins are the table's, in its order
   PASS pins iwc_top SS: the Liberty has the LEF's 2414 signal pins and directions
   handoff check: 11 passed, 0 failed

What is handed off
------------------

=================== ========================================================
Part                Source
=================== ========================================================
GDS                 ``final/LEVEL.gds``; the top's has the slice merged
LEF, Liberty        the slice's ``final`` views; the top's from
                    ``make iwc_top-views``
netlist             ``final/LEVEL.v``
SPEF at SS and FF   sign-off's own extraction,
                    ``build/signoff/LEVEL/parasitics/{SS,FF}.spef``
SDC, func and shift ``constraints/LEVEL_MODE.sdc``, with the helper they
                    source copied beside them
budget              ``iwc_slice_budget.csv`` and ``.rst``, written from
                    ``constraints/iwc_slice_budget.tcl`` and the slice SDCs
pin orders          the final DEFs: slice west, top south and west
flat timing         ``runs/flat/after`` and ``build/flat``, with one line per
                    context at SS and FF in ``flat/flat_summary.txt``
=================== ========================================================

The SPEF is sign-off's because the levels were judged on it, and the run's
``report.json`` names the DEF that it extracted: the packing stops unless
that DEF's sum is the one handed off, and unless every instance and net of
the final netlist is in the SPEF. The kit has one set of rules, so the SS
and FF files are the same bytes. The Liberty views of both levels are written
from the flow's own extraction, as the slice's always were. The constraint
files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``; the hand-off
copies source it from beside them, which is their one change. Read as chip
integration would, with the sign-off SPEF, they gave +93.7 ps (slice) and
+104.4 ps (top) of setup at SS, as runs 019 and 024 did.

A copy of the earlier sign-off extraction of the top, from before the hold
ECO, stopped the packing, although the copied ``report.json`` named the
right DEF:

.. code-block:: text

   handoff: .../iwc_top-stale/parasitics/SS.spef is not of the final iwc_top: 15 instances
   (eco_hold_066710, ...) and 15 nets (eco_hold_net_064709, ...) of .../iwc_top.v are not in it

``make handoff-check-bad`` checks a copy of the hand-off whose top LEF has
``in0_data[0]`` and ``in0_data[1]`` swapped and whose slice SPEF at FF is
empty:

.. code-block:: text

   FAIL empty iwc_slice/iwc_slice_FF.spef (SPEF at FF)
   FAIL manifest size of iwc_slice/iwc_slice_FF.spef: 40024038 bytes listed, 0 there
   FAIL manifest sum of iwc_top/iwc_top.lef differs
   FAIL pin order iwc_top south: 2 of 2316 places differ: at 0 the LEF has in0_data[1] (M5, 10.236 um) ...
   handoff check: 8 passed, 4 failed
   the check failed on the empty SPEF and the swapped pins, as it must

The top's abstract
------------------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer in use over
the whole die, M8 and M9 too. That hides the supply pins on M9 under an
obstruction of their own layer. It also gives VDD and VSS the 0.04 um ends of
the 276 M8 straps at the east and west edges as pins, which the DEF has too,
from ``-extend_to_boundary``. The grid plan makes the M9 straps the pins
(``define_pdn_grid -pins M9``), with the bumps above them. So the view script
keeps the whole-die obstructions on M1 to M7 and the supply pins on M9 only,
and puts the M8 straps themselves in as obstructions on M8. Before it writes,
the script checks that every M8 and M9 shape of the layout is a supply strap
and that every M9 strap lies in a pin of its own net. Read in OpenROAD, the
abstract is 353.646 x 833.76 um, with 2,414 signal pins (M5 on the south edge,
M4 on the west), 34 M9 straps for each supply, and 276 M8 obstructions.

Sign-off's ``lef`` item (``macros:lef``) judges the LEF of a ``[[macro]]``
against the layout that places it. Only a configuration that instantiates
``iwc_top`` as a ``[[macro]]`` could read this abstract, so at chip level. No
such configuration exists here, and none was invented. ``signoff/iwc_top.toml``
needs no change for the hand-off. In its place, the hand-off check holds each
LEF's signal pins against its pin tables and against the pins and directions
of its three Liberty views.

Port arcs against flat timing
-----------------------------

``make handoff-arcs`` times six ports of the top in flat timing (both
netlists, the slice's SPEF on each instance) under the model's own
conditions. Those are ideal clocks at their ports, no slew, an input delay of
0 without a reference pin, 4 fF on outputs and no uncertainty. It measures
each port with and without the SDC's 5% derates. The model keeps the derates
in its setup and hold arcs, which a user's derate does not reach, and leaves
them out of its delays, which a user's derate does reach. Each arc is
therefore held against the figure marked * (in ps), with a tolerance of 5 ps,
stated before the run.

====== ============ ======== ============== ======= ====== ============= =====
Corner Port         Clock    Arc            Liberty Flat   Flat, derated Diff.
====== ============ ======== ============== ======= ====== ============= =====
SS     mem_ready    clk_core setup          -141.8  -197.2 -141.8*       +0.0
SS     in0_addr[21] clk_core hold           587.5   548.9  587.5*        +0.0
SS     llc_data[0]  clk_core clk-to-out max 890.1   890.4* 935.0         -0.4
SS     in0_ready    clk_core clk-to-out min 956.5   957.5* 909.6         -0.9
SS     reg_req      clk_reg  setup          320.4   301.6  320.4*        +0.0
SS     reg_ack      clk_reg  clk-to-out max 206.0   205.9* 216.2         +0.1
FF     mem_ready    clk_core hold           356.0   331.9  356.0*        +0.0
FF     in0_addr[21] clk_core setup          -187.5  -215.7 -187.5*       +0.0
FF     llc_data[0]  clk_core clk-to-out max 518.5   518.5* 544.4         +0.0
FF     reg_req      clk_reg  hold           -9.4    -13.3  -9.4*         +0.0
====== ============ ======== ============== ======= ====== ============= =====

All 24 arcs (these and the rise, fall, setup and hold of the same ports,
``build/handoff/arcs/arcs.rst``) lie within 1 ps. The flat run's own figures
for these ports are slacks in the SDC's context. For ``mem_ready``, setup is
+109.8 ps at SS, and for ``in0_addr[21]`` hold is +16.4 ps. The Liberty
arcs leave out that context. For ``mem_ready``, 1,176 - 35 - 470 + 141.8 - 109.8
leaves 703 ps. That is about the reference register's clock arrival (mean
651.9 ps, 684.5 ps derated late) plus the BUFx2 driving cell that the views
leave out. This is an estimate, not a check.

What failed or went unchecked
-----------------------------

* Nothing was run on ``build/``: the top was being rebuilt, and
  ``build/signoff/iwc_slice`` and ``iwc_top`` do not exist under those names
  (runs 019 and 024 wrote to folders of their own). So ``make handoff`` with
  its defaults stops now on the six sign-off files that it names, and passes
  only after a whole ``make signoff``.
* ``make signoff`` does not write the top's views; ``make handoff`` does, from
  the final layout. ``iwc_top-views`` belongs in ``iwc_top-final``, which is
  the lead's rule.
* The views model mode func only. ``scan_en`` has no arc, and the reset
  ports have only a setup arc (their hold is a false path). The tool warns
  that it leaves out exceptions with ``-to`` (LPN-0006); those are the
  clock-to-clock crossing bounds, and only six ports were compared.
* A user who derates checks (``set_timing_derate -cell_check``) counts the
  5% twice in the setup and hold arcs, of the slice's views as of the top's.
* The abstract's obstructions are checked only on M8 and M9, by the view
  script, and its outline only by reading it back. No tool compares it with
  the layout as ``macros:lef`` would.
* Being true of the layout, the abstract leaves the 1.4 um between M8 straps
  and the 3.4 um between M9 straps open. If the chip may not route over the
  block at all, M8 needs a whole-die obstruction and M9 one in each gap: a
  few lines in ``flow/iwc_top/views.tcl``, not made.
* SRAM timing, in the slice views that the top's views rest on, comes from
  typical-only views and is an estimate.
