025: checks for the surviving mutants
======================================

The mutants checks of the slice (run 019) and the top (run 024) left five
survivors, each passing all twelve runs of the bench. We traced each one in
the RTL to where its difference can reach. The bench may watch only the
top's ports. Sign-off fails its design check on any reference into ``dut``
(``bench/inside``), and the RTL, the mutated RTL and both netlists are built
with the same defines, so a guarded reference is not possible either.

A beat during reset
-------------------

Mutant 107 of the slice holds ``ob_valid`` at 1 while ``rst_core_n`` is low.
The station's gearbox takes it as a beat 0 with the slice's old ``ob_data``,
but it drives the lane only after beat 1, and the next real beat 0 overwrites
what it took, so no top port shows it. At the slice's own pins it is a wrong
output, but the interface gave no rule for the slice's outputs in reset. The
slice transfer rules now say that from the first rising edge at which
``rst_core_n`` is low, ``ib_credit``, ``ob_req``, ``ob_valid``, ``fb_credit``
and ``st_flush_done`` are 0 and ``st_init_busy`` is 1.

The bench now holds a second slice, ``lone_slice``, beside ``dut`` and drives
it at its pins. It is reset for four edges from power-up and again for three
edges 60 cycles into its init sweep, and nothing is sent to it. Once its reset
has acted, every output but ``st_init_busy`` must stay 0, and ``st_init_busy``
must be 1 in reset, stay 1 for the 128 rows of the sweep and fall within 150
cycles. Its clock stops after about 230 cycles, and a run that ends before the
check does fails. The slice's mutants replace the module, so the copy carries
each mutant as the slices in ``dut`` do, and in gate-level runs it is the
netlist.

With ``ob_valid`` set to 1 in the reset branch of a scratch copy of the RTL,
all twelve runs fail, and with the old bench all twelve pass:

.. code-block:: text

   fail run/test=workload: BENCH FAIL workload cycle 1: a slice with no traffic drives
        ib_credit 0 ob_req 00 ob_valid 1 fb_credit 0 st_flush_done 0 in its reset

The bench built on the slice's synthesized and final netlists of run 019, as
gatesim builds it, passes all twelve runs from all ones and from a random
start, and ``st_init_busy`` falls 129 cycles after the second reset in each.
The top's netlists were not simulated. There the copy is the slice's RTL, as
in the RTL runs.

Results
-------

The draw is the same as in runs 019 and 024 at both levels, and coverage is
unchanged (slice 409 of 409 lines and 180 of 180 branches, top 877 of 877 and
364 of 365). The slice's mutants check gives:

.. code-block:: text

   mutants all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   107,control,caught,test=order,"rtl/slice/iwc_slice_drain.v:239: the value after
       'if (!rst_core_n) begin' stuck at 1, in the logic of u_drain.ob_valid"

===================== ======================= =======================
Mutants               Before (runs 019, 024)  After (run 025)
===================== ======================= =======================
slice, all            27 of 30, 90%           27 of 30, 90%
slice, control        19 of 20, 95%           20 of 20, 100%
top, all              29 of 30, 96.7%         29 of 30, 96.7%
top, control          20 of 20, 100%          20 of 20, 100%
===================== ======================= =======================

The top's draw still has two mutants set aside by sign-off's rule for idle RAM
pins and one proved equivalent. The twelve RTL runs took 4.2 s at the slice
and 4.0 s at the top, against 3.6 s and 4.3 s before, on a loaded machine. In
the slice's mutants check, mutant 107 fails its first run:

.. code-block:: text

   BENCH FAIL order cycle 1: a slice with no traffic drives ib_credit 0 ob_req 00
       ob_valid 1 fb_credit 0 st_flush_done 0 in its reset

Survivors
---------

No port of the top shows these four, and no port of the slice shows the three
slice mutants:

* Slice 4, ``init_tag_write`` for all 128 cycles of the init sweep. Cycles 32
  to 127 write the tag sets again with the valid bit 0, as the first 32 did,
  and no line dispatches while ``init_busy`` is 1. Only the tag macros' write
  pins differ.
* Slice 9, the clock of ``u_inq.entry[2].u_low_gate`` inverted. The entry's
  address, signature and beat 0 load at the falling edge, half a cycle early,
  from the input register, which holds them for the whole cycle. An entry is
  written only after it has been released and is read only from the next
  rising edge on, so no output differs without delays. This is a timing
  fault, not a functional one.
* Slice 18, tag macro 5 enabled in every cycle. The tag read data is used only
  in the cycle after a dispatch, when all eight macros are read anyway. Only
  the macro's enable pin differs. Sign-off's analysis of idle RAM pins did not
  clear it at the slice.
* Top 11, ``u_steering.lane1_target`` without reset. It takes ``take1`` at the
  first reset edge, so for one edge it can point a line at a station. Every
  station is still in reset at the next edge, since the core reset lasts at
  least three edges, and drops it. Only a reset shorter than the interface
  allows would show it.

Mutants 4 and 18 could be caught only at the tag macro's pins, for example by
its behavioural model reporting accesses to the bench through a package. This
run does not change the models.
