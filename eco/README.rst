ECO 1: drain stall counters
===========================

Release 1.1 adds ``LLC_STALLS`` (0x30) and ``MEM_STALLS`` (0x34) to the core
registers. The change is kept here as patches against release 1.0, which
``make eco1-sources`` applies to a copy of ``rtl/`` and ``tb/`` under
``build/eco1/src``. Nothing under ``rtl/`` or ``tb/`` changes, so ``make
signoff`` still builds release 1.0.

=============== ==============================================================
Patch           Change
=============== ==============================================================
``rtl.patch``   stall sample flop in each output queue, two counters with
                decode and read mux in the register core, 0x30 and 0x34 in
                the register port's list of core addresses
``tb.patch``    the bench's own count of stalled cycles, and reads of both
                counters in the ``stalls``, ``resets``, ``registers`` and
                ``flush`` runs and at the end of every run
=============== ==============================================================

The patched copy is synthesized with the 1.0 settings (``make eco1-synth``)
and signed off under ``signoff/iwc_top_eco1.toml``. ``make eco1-final`` builds
the ECO on the 1.0 top's final database, as the specification describes in
section "ECO 1: drain stall counters (release 1.1)".

ECO 2: register error and data held through a core reset
--------------------------------------------------------

Release 1.3 is release 1.1 with the patches in ``eco2/`` applied after the
ones above, to a copy under ``build/eco2/src`` (``make eco2-sources``).

=================== ===========================================================
Patch               Change
=================== ===========================================================
``eco2/rtl.patch``  the register core's ``core_err`` and ``core_rdata`` leave
                    the core reset and load only when a request is served
``eco2/tb.patch``   the ``resets`` run sweeps a three-edge core reset over the
                    acknowledge of a ``CONTROL`` read and of a ``LINES_IN``
                    write; ``make eco2-bench-unmended`` runs it on the 1.1 RTL,
                    where it must fail
=================== ===========================================================

The copy is synthesized with the 1.0 settings (``make eco2-synth``), signed
off under ``signoff/iwc_top_eco2.toml``, and ``make eco2-final`` builds the
ECO on the 1.1 top's final database, as the specification describes in
section "ECO 2: register error and data held through a core reset (release
1.3)".

1 GHz grade
-----------

The grade (release 1.2) builds from release 1.1's copy (the patches of ECO 1
above, without those of ECO 2), in a copy of its own under ``build/1ghz/src`` (``make grade-sources``). A
change of the grade's own would be a patch in ``eco/1ghz/``, applied after
these in name order. There is none: the grade's timing closed with release 1.1's RTL
(run 040). The line hash change that was tried there is kept in
``runs/1ghz/line_hash.patch`` and is not applied.

ECO 2 on the 1 GHz grade
------------------------

Release 1.4 is the grade with the patches in ``eco2/`` applied to the grade's
copy, under ``build/1ghz_eco2/src`` (``make grade-eco2-sources``). The copy
is synthesized with the grade top's settings, signed off under
``signoff/iwc_top_1ghz_eco2.toml``, and ``make grade-eco2-final`` builds the
ECO on the grade top's final database, as the specification describes in
section "ECO 2 on the 1 GHz grade (release 1.4)". ``make
grade-eco2-bench-unmended`` runs the patched bench on the grade's RTL at
1.000 ns, where it must fail.
