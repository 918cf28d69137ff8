036: release runs of 1.1
========================

On a new machine, the build was laid anew from commit 5bbe2a6 with a clean
working copy: the slice (``make iwc_slice-final``), the slice's whole
sign-off run, the 1.0 top (``make iwc_top-final``, 50 minutes beside the
slice's run) and the ECO stage (``make eco1-final SIGNOFF_JOBS=12``, 35
minutes). The sign-off command then ran with ``--release`` in that working
copy, first on the ECO configuration and then on the slice, each on 14
threads under its own output folder.

.. code-block:: text

   whole run, 24 min:      SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, 187 min:     SIGNOFF PASS iwc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   --release, 15 min:      SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   iwc_top_eco1  PASS  lock     1 of 1 items passed
   iwc_top_eco1  PASS  frozen   7 of 7 items passed (placement: 261 changes allowed; clock_tree: 66)
   iwc_top_eco1  PASS  goals    6 of 6 items passed
   iwc_top_eco1  PASS  levels   1 of 1 items passed
   iwc_top_eco1  PASS  record   20 of 20 items passed
   iwc_slice     PASS  lock     2 of 2 items passed
   iwc_slice     PASS  record   19 of 19 items passed

``lock`` ran and passed in both release runs, since the working copy stands
in the project's usual folder; in the 1.0 release runs (run 030) it was not
applicable. ``record`` compared every recorded figure with ``runs/signoff.csv``
(run 034 for the ECO configuration, the slice's rows for the slice) and
passed. The slice's release run gave setup +93.3 ps at SS, hold +8.9 ps at
FF, 0.45% drop, 57.0 mW and mutants 96.7% and 100%, as in run 030.

================================== ================= =================
Figure                             Run 034           This run
================================== ================= =================
setup at SS / hold at FF, func     +120.1 / +11.2 ps +120.1 / +11.2 ps
hold at SS / TT, func              +19.7 / +13.0 ps  +19.7 / +13.0 ps
port skew at SS, ``clk_core``      24.3 ps           24.3 ps
clock slew at TT                   32.6 ps           32.6 ps
static drop, worst net             1.28%             1.28%
power at TT, ``workload``          515.6 mW          515.6 mW
cells added / removed / moved      677 / 261 / 0     677 / 261 / 0
synthesized cells, ``synth_cells`` 90,410            90,410
placed cells                       139,137           139,137
mutants, all / control             96.7% / 100%      96.7% / 100%
================================== ================= =================

The layouts rebuilt on this machine gave every figure of run 034 in the
table above. The frozen check's ``nets_rerouted`` figure is 1,266, against
the 1,169 nets that the ECO stage counts as rerouted (run 033). We have not
compared the two lists, so which nets make the difference is open.

The ECO release run took 187 minutes against 110 in run 034. Its routing
check finished last, 186 minutes after the start, and the project's CI ran
beside it for its last 35 minutes. The slice's release run took 15 minutes.

Release 1.1 is commit 5bbe2a6, marked by the annotated tag ``v1.1``. The
commit that adds this record changes only the README and the records.

Not covered: the DRC deck ran on 605 of the top's 3,024 windows, ASAP7 has
no LVS deck, and the 1.0 top's whole run was not repeated on this machine,
so its figures are those of runs 028 and 030.
