032: ECO 1, patched RTL and bench
=================================

Release 1.1 adds ``LLC_STALLS`` and ``MEM_STALLS``. The RTL change is
``eco/rtl.patch`` and the bench change ``eco/tb.patch``, which make applies
to a copy of ``rtl/`` and ``tb/`` (``make eco1-sources``). The bench was
written from the interface section and the plan's ECO section, not from the
RTL patch. It counts the stalled cycles at the port pins itself and reads
both counters in four of the twelve runs and at the end of every run. Reads
while traffic runs may lag by one cycle; once the ports stop stalling the
count must be exact.

.. code-block:: text

   signoff run signoff/iwc_top_eco1.toml --only lock,design,bench
   PASS  lock, design, bench (16 of 16)
   signoff run signoff/iwc_top_eco1.toml --only bench,coverage,mutants
   PASS  coverage  lines 881 of 881, branches 366 of 367
   PASS  mutants   29 of 30 (96.7%), control 19 of 20 (95%)

=================================== ============== ==============
Figure                              1.0 (run 028)  1.1
=================================== ============== ==============
bench cycles, twelve runs           103,716        108,317
stalled cycles read, ``stalls``     none           2,517 LLC, 2,504 memory
branch coverage                     364 of 365     366 of 367
mutants, all / control              96.7% / 100%   96.7% / 95%
=================================== ============== ==============

The patched bench fails every one of the twelve runs on the 1.0 RTL, for
example ``after the stalled windows: LLC_STALLS reads 0 with reg_err 1, the
bench counted 2517 stalled cycles``. Five faults planted by hand in copies of
the patched RTL were caught: a stall flop without reset and a counter never
reset (``resets`` only), the stall counted on valid alone and 0x34 missing
from the port's address list (all twelve runs), and ``MEM_STALLS`` reading the
LLC counter (nine runs).

Two mutants survive. Mutant 11 removes the reset of
``u_steering.lane1_target``, as in release 1.0 (run 025). Mutant 101 holds
``u_slice_7.u_drain.send_first`` at 1, so that slice's ``ob_valid`` stays high.
The gearbox then captures beat 0 on spurious cycles, but it drives the lane
only after the real beat 1, which always follows the real beat 0, so no top
port differs. A check of each slice's outbound pins against its grants
caught it in every run, but it reaches inside the design, which sign-off's
design check refuses and its mutant build cannot compile, so it is not in the
bench. The control figure was 100% in release 1.0 because that draw did not
pick this mutant.

Weaknesses: the largest count is about 4,500, so only the first byte's carry
of the counters is exercised, as for the 1.0 counters. The writes to 0x30 and
0x34 ending with ``reg_err`` pass on 1.0 as well, and can only fail if the
counters became writable. Three-edge core resets trip a check of the 1.0
bench, so the new reset case lasts four edges.
