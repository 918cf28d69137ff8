009: first whole sign-off of the slice
======================================

The routed slice of run 008 went through the whole sign-off run, both modes
(``func`` and ``shift``) at SS, TT and FF, from the final DEF and the merged
GDS. The verdict is FAIL on one check, gatesim. The other 26 checks that
apply pass. The run took 19 minutes on 4 threads, and a second one with
``--record`` wrote the first figures of the slice to the record.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 31213 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 42 pin shapes on M6; VSS over its 42 pin shapes on M6
   FAIL  gatesim      0 of 24 items passed
   SIGNOFF FAIL iwc_slice (not signed off): 26 passed; failed: gatesim

Figures
-------

======================================= =====================
Figure                                  Value
======================================= =====================
setup slack, SS / TT / FF (ns)          0.221 / 0.330 / 0.385
hold slack, SS / TT / FF (ns)           0.033 / 0.019 / 0.008
clock latency at SS (ns)                0.232
clock skew (ns)                         0.016
registers on port paths from the mean   7.5 ps
clock slew at TT                        26 ps
router and DRC markers                  0 and 0
utilization                             53.1%
placed cells / cell area                24,010 / 4,288 um2
static drop                             0.45% (3.15 mV)
power at TT                             57.1 mW, 51.9 mW in the SRAMs
======================================= =====================

Shift mode has the same hold slack as the functional mode, because the scan
chains were repaired for hold in the functional constraints, where the scan
inputs are timed too. The drop is read with the supplies fed at the 42 M6
straps of each net, as the top feeds them, against the slice's share of
1.0%.

Gate-level simulation
---------------------

Every one of the 12 tests fails from the first random start (seed 1) on the
synthesized netlist and on the final netlist alike. The starts from seeds 2
and 3 and from all ones pass all 12 tests on both.

.. code-block:: text

   fail synth/test=workload: fails from seed1: %Error: iwc_top.v:922: Assertion failed in iwc_tb.dut: 'assert' failed.
   fail final/test=workload: fails from seed1: %Error: iwc_top.v:922: Assertion failed in iwc_tb.dut: 'assert' failed.

The failing assertion is the top's lane check that the LLC lane is driven
exactly by the slice that was granted it (``drive_llc == expect_llc``). It
fires at the same time in every test, 1,000 ns (about 850 cycles) into the run.
The synthesized netlist fails as the final one does, so the layout is not the
cause. The likely cause is a register in the slice without a reset whose
power-up value reaches the outbound request or drive logic. Synthesis warned of such
values at power-up, from ``u_counter.last_sig`` and 14 other registers. The RTL
bench passes.

Not done
--------

* The gate-level fault is not located. It needs a trace of the seed 1 start.
* The SRAMs have no layout. DRC and LVS take them as black boxes by their LEF
  pins, and their power is only what their Liberty and the configuration
  state.
* DRC ran on 46 of the 228 windows of the die.
* The bench and its list of tests changed while the runs went on. The second
  run read 12 tests, the first 11.
