029: tag macro accesses counted for the bench
=============================================

Two slice mutants still survived run 025, and neither shows at a port:
mutant 4 lets the init sweep write every tag set four times, and mutant 18
enables tag macro 5 in every cycle. Sign-off's design check refuses any
reference from the bench into the design, so the bench cannot watch the tag
macros' pins directly. The model of the tag macro (``fakeram_32x46``) can,
since a model may share variables with the bench through a package.

The model now registers its instance path in ``iwc_ram_access_pkg`` and counts,
at each rising edge with ``ce_in`` at 1, one enable and, for a write, one
write at that address. The bench reads the counts of the eight tag macros of
``lone_slice``, which has no traffic. After its second reset, the sweep must
write each of the 32 sets of each macro exactly once, with no other enable,
and in the 16 cycles after the sweep no tag macro may be enabled, since the
specification reads the tag macros only with a lookup, a write-back or the
sweep in flight. A run that finds other than eight counting macros fails.
The project's own simulations and the equivalence reference read the
models too, so the package comes first wherever they do (``MACRO_MODELS``).
The design, its description for sign-off and the mutant draw are unchanged.

Each mutant was applied by hand to a copy of the RTL, and the bench failed on
it in every run; the old model fails the count of macros:

.. code-block:: text

   BENCH FAIL workload cycle 196: the init sweep wrote set 0 of tag macro
       iwc_tb.lone_slice.u_tagpipe.u_tag_ram_0.u_macro 4 times, not once (32 of 32 sets wrong)
   BENCH FAIL workload cycle 212: tag macro iwc_tb.lone_slice.u_tagpipe.u_tag_ram_5.u_macro
       was enabled in 16 cycles after the init sweep, with no lookup or flush
   BENCH FAIL order cycle 67: the slice alone has 0 tag macros that count their accesses, not 8

On the clean RTL every run passes at both levels and prints
``slice alone, 8 tag macros, 256 writes in the sweep, 0 enables in the 16
cycles after it``. Sign-off's mutants check caught both mutants in their first
run (``test=order``).

===================== ================== ==================
Mutants, same draw    Run 025            Run 029
===================== ================== ==================
slice, all            27 of 30, 90%      29 of 30, 96.7%
slice, control        20 of 20, 100%     20 of 20, 100%
top, all              29 of 30, 96.7%    29 of 30, 96.7%
top, control          20 of 20, 100%     20 of 20, 100%
===================== ================== ==================

Sign-off was run with ``--only`` on commit 234d87e with this change: design,
bench, coverage and mutants at both levels (all pass, coverage unchanged),
gate simulation of the slice's synthesized and final netlists (24 of 24), gate
simulation of the top on its layout before the hold ECO (24 of 24), and the
macros and power checks, which read the models too (pass; slice power
57.001 mW). The project's latency, four-state reset, scan shift and
equivalence checks and their failing cases pass as before. The equivalence
reference changes form with the new model (the tag macro pins are wired
without assigns), and the equivalence checker still proves it equal.

Two survivors stay, and no check can catch them within the interface:

* Slice 9, the clock of ``u_inq.entry[2].u_low_gate`` inverted. The entry
  loads half a cycle early from a register that holds its value for the whole
  cycle, and nothing reads the entry before the next rising edge. It is a
  timing fault, not a functional one.
* Top 11, ``u_steering.lane1_target`` without reset. It is wrong only at the
  first reset edge, and every station is still in reset at the next, since
  the core reset lasts at least three edges.

Not covered: only the tag macro model counts its accesses, and the top's
final netlist was not simulated with the change in this run.
