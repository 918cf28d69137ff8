037: work list of the 1 GHz grade
=================================

The released layouts were timed with ``clk_core`` at 1.000 ns in place of
1.176 ns: the 1.0 slice and the 1.1 top, as commit 7fc2ab0 rebuilds them
(``build/iwc_slice/final`` and ``build/iwc_top_eco1/final``). Nothing was
rebuilt. The constraints are the ones that ``make grade-worklist-flat``
writes into ``build/1ghz/worklist/constraints``: the 1.x SDC files with the
core period at 1,000 ps and the top's half-period scan budgets at 500 ps,
and the released slice budget, which still splits 1,176 ps.

We timed three levels in both modes, setup at SS and hold at FF, one session
each, in the placer-router's timer:

* the slice alone with its own SDC,
* the top alone with the slice's timing view of the corner and the top's SPEF,
* both netlists linked flat, with the slice's SPEF read under each instance
  and the 10% SRAM derate that flat timing adds.

``scripts/grade_worklist.tcl`` lists every endpoint with negative slack,
with the worst path to each, and checks that the list sums to the timer's
own total negative slack. Besides the slack and both ends, each row gives
the launch and capture clocks and the slice pins that the path passes.
``scripts/grade_worklist.py`` puts each endpoint in exactly one path class
and stops on any it cannot place. The run is ``make grade-worklist``
(then given as ``make -f Makefile -f flow/iwc_1ghz_worklist.mk
grade-worklist``, before the Makefile included it). It ran 12 sessions of 4
threads, three at a time, in 2 min 20 s (slice 4 s, top 19 to 23 s, flat 49
to 67 s a session). The summary ``runs/1ghz/worklist_classes.csv``
is a copy of ``build/1ghz/worklist/classes.csv``, written by that command.

Parasitics
----------

Every net with a load is annotated at every level, and no net is partly
annotated.

========== ================================ ======================
Level      Drivers annotated                Unannotated, no load
========== ================================ ======================
slice      25,137                           8
top        142,939                          232
flat       142,939 and 24,488 per instance  296
========== ================================ ======================

Failing endpoints
-----------------

Every failing endpoint is a setup path in functional mode at SS. Shift
passes at both corners (worst setup +8,917.5 ps in the slice alone and
+4,373.2 ps at the top and flat), and so does hold at FF in both modes.

=============== ====== ========= ========= ==========
Class           Level  Endpoints WNS (ps)  TNS (ps)
=============== ====== ========= ========= ==========
slice internal  slice  8         -48.9     -287.6
slice internal  flat   64        -48.9     -2,299.7
slice ports     slice  294       -54.2     -5,509.6
scan            slice  3         -82.5     -188.6
spine pair 2    top    2         -5.4      -8.3
spine pair 2    flat   2         -5.4      -8.3
spine pair 3    top    42        -33.0     -446.1
spine pair 3    flat   42        -33.0     -446.1
drain readys    top    21        -60.0     -510.5
drain readys    flat   21        -62.7     -565.6
fabric ports    top    1         -19.3     -19.3
fabric ports    flat   1         -21.9     -21.9
=============== ====== ========= ========= ==========

No endpoint fails in spine pairs 0 and 1, in the register port or inside the
south region, and none crosses a slice boundary at the top or flat.

====== ===== ========= ===================
Level  Mode  Endpoints Worst hold at FF
====== ===== ========= ===================
slice  func  0         +7.8 ps
slice  shift 0         +7.8 ps
top    func  0         +7.9 ps
top    shift 0         +7.9 ps
flat   func  0         +9.2 ps
flat   shift 0         +9.2 ps
====== ===== ========= ===================

The worst path of each class:

.. code-block:: text

   slice internal  -48.9  u_inq.waiting[3]$_SDFF_PP0_/QN -> u_counter.u_counter_ram.u_macro/raddr_in[6]
   slice ports     -54.2  rst_core_n -> u_staging.slot_busy[1]$_SDFF_PP0_/D
   scan            -82.5  scan_in[0] -> u_drain.entry[5].data[0]$_DFF_P_/SI
   spine pair 2     -5.4  u_steering.lane1_line[172]$_DFF_P_/QN -> u_station_2.g_slice[1].u_inbound.ib_data[124]$_DFF_P_/D
   spine pair 3    -33.0  u_station_3.g_slice[1].u_outbound.drive_valid$_DFF_P_/QN -> u_queue_llc.port_payload[98]$_DFF_P_/D
   drain readys    -62.7  llc_ready -> u_scheduler.eligible_llc[5]$_SDFF_PP0_/D
   fabric ports    -21.9  in1_addr[26] -> u_port_in1.g_slot[1].payload[2]$_DFF_P_/D

* Inside the slice, one cone fails. ``u_inq.waiting[3]`` reaches seven bits
  of the counter macro's read address (-48.9 to -34.7 ps), and a tag
  macro's output reaches another tag macro's enable (-1.0 ps). The figures
  are the same alone and in every instance, and they rest on the typical
  SRAM views with their 10% derate.
* At the top, pair 3 holds 42 of the 44 spine endpoints. 36 are station 3's
  outbound ``drive_valid`` and ``drive_port`` into the queues'
  ``port_payload``, and 6 are the steering lanes into station 3's inbound
  ``ib_data``. Pair 2 has two inbound bits at -5.4 ps at worst.
* The drain readys fail at 21 endpoints in the scheduler and both queues.
  Flat timing is 2.6 ps worse than the top alone here, and on the fabric
  port, because its port delays count from the mean clock arrival over the
  registers of both levels. The spine paths have the same slack in both.
* The slice ports and scan classes fail only in the slice alone (see
  below).

Slice boundary
--------------

The flat tables of ``make grade-worklist-flat`` (``build/1ghz/worklist/tables``)
give the worst bit of each port at SS in functional mode, over the eight
instances for the flat design. ``scan_en`` is held by case analysis and has
no path.

=============== ====== =========== ========== ========= ===========
Port            Dir.   Budget (ps) Flat (ps)  Context   Slice alone
                                                        (ps)
=============== ====== =========== ========== ========= ===========
scan_in         input  860         +84.9      u_slice_2 -82.5
rst_core_n      input  700         +41.8      u_slice_6 -54.2
scan_out        output 790         +253.9     u_slice_7 -32.8
ob_addr         output 775         +207.3     u_slice_6 -11.8
ob_beat         output 730         +280.6     u_slice_6 +57.4
ob_data         output 650         +386.1     u_slice_6 +62.7
ob_valid        output 690         +341.2     u_slice_6 +103.2
cfg_dead_thresh input  680         +405.0     u_slice_7 +103.5
cfg_flush       input  675         +507.8     u_slice_7 +104.8
fb_sig          input  665         +418.9     u_slice_2 +120.3
ob_sig          output 605         +490.2     u_slice_6 +142.1
cfg_predict_en  input  650         +463.5     u_slice_7 +145.1
fb_used         input  645         +439.1     u_slice_6 +146.4
ob_accept       input  625         +467.2     u_slice_4 +146.7
ib_addr         input  630         +513.8     u_slice_7 +153.3
ib_data         input  625         +340.0     u_slice_7 +156.3
st_flush_done   output 595         +482.0     u_slice_7 +159.3
st_init_busy    output 610         +542.8     u_slice_3 +170.3
ob_req          output 600         +522.7     u_slice_4 +183.5
ib_sig          input  600         +550.3     u_slice_5 +184.4
ob_gnt          input  605         +497.8     u_slice_7 +186.1
ib_beat         input  595         +545.4     u_slice_7 +194.1
fb_valid        input  600         +510.1     u_slice_7 +194.3
ob_port         output 535         +605.3     u_slice_6 +200.9
ib_valid        input  595         +537.1     u_slice_7 +201.6
fb_credit       output 590         +479.1     u_slice_1 +202.9
ib_credit       output 540         +640.9     u_slice_6 +241.8
=============== ====== =========== ========== ========= ===========

Every port has positive setup slack flat, the least on ``rst_core_n``
(+41.8 ps) and ``scan_in`` (+84.9 ps). Alone, the slice fails at four ports,
because each port delay of the released budget stays as it was and the
slice side loses all 176 ps of the shorter period. These are the 294
``slice ports`` endpoints (293 behind ``rst_core_n`` and ``ob_addr[23]``)
and the three ``scan`` endpoints (``scan_in[0]``, ``scan_in[1]`` and
``scan_out[0]``). The grade's budget must give the slice back its share
before the slice is closed against it. For the same reason the slice-alone
session of ``make grade-worklist-flat`` ends with ``flat: FAIL 4 boundary
checks with negative slack``, which is expected here.

Checks of the check
-------------------

Each failure below was provoked once, outside make.

.. code-block:: text

   worklist: FAIL top_func_ss: .../constraints/iwc_top_func.sdc is missing
   worklist: FAIL slice_func_ss: 100 paths found with a cap of 100, so the list may be cut short
   worklist: FAIL slice_func_ss: 2448 unannotated nets with loads (_5472_/Y _5482_/Y ...), 0 partially annotated
   worklist: FAIL .../top_func_ss.csv:2: slack 'n/a' is not a number
   worklist: FAIL top_func_ss.csv: no class for u_station_3.g_slice[0].u_outbound.drive_valid$_DFF_P_/QN -> u_station_3.g_slice[0].u_inbound.ib_data[5]$_DFF_P_/D
   worklist: FAIL .../flat_shift_ff.csv is missing
   worklist: FAIL .../top_func_ss.csv: 65 rows, the session counted 66

The session failed on a missing SDC, on a path cap of 100 with 305 failing
endpoints, and on the slice's SPEF with every tenth net left out
(``tests/cases/flat_spef_edit.py``). The summary failed on an unparsable
slack, on a path inside one station, on a missing session and on a list one
row short. A copy of the session script with the slack limit at +60 ps
named the crossed pin of the flat reset paths as ``u_slice_6/rst_core_n``
(+41.8 ps), as the flat table does. These checks are not make targets.

Not covered
-----------

* A path that starts and ends in one station fitted none of the classes in
  this run, so the summary would have stopped on it. None failed, but four
  were within 60 ps at SS. Such paths now have a class of their own,
  ``station internal``.
* Only setup at SS and hold at FF were run, without TT or crosstalk, on the
  one set of extraction rules.
* The slice's boundary is judged against the released budget, not the
  grade's.
* Every path into or out of an SRAM rests on the typical views with a 10%
  derate, the worst slice path among them.
