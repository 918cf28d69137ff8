021: flat timing after the rebudget
===================================

Flat timing ran across both levels on the final layouts: the top of run 020
after its ECO, and eight copies of the slice of run 019, each netlist with its
own SPEF (``make flat-timing``, tables in ``runs/flat/after``). Every slice
boundary path is positive in all eight contexts, at SS and FF, in both modes.
The eight sessions took under two minutes on four threads.

.. code-block:: text

   flat timing, func at ss
   whole design       setup   0.0906 ns  u_feedback.u_port.head_slot -> u_feedback.credit[16]
   boundary input     setup   0.1414 ns  u_slice_5/scan_in  scan_lockup_5/CLK -> u_slice_5/u_drain.entry[5].data[0]/SI
   boundary output    setup   0.3638 ns  u_slice_6/ob_addr  u_slice_6/u_drain.ob_addr[9] -> u_station_3...line_addr[0]
   flat timing, func at ff
   whole design       hold    0.0092 ns  u_slice_4/u_inq.entry[1].low_data[29] -> u_slice_4/u_inq.entry[2].high_data[13]/SI
   boundary input     hold    0.0386 ns  u_slice_0/ib_data
   boundary output    hold    0.0260 ns  u_slice_1/ob_data

Inside the slices nothing is lost against the slice alone: the least hold is
+9.2 ps flat and +7.8 ps in the slice's own session (+8.9 ps in sign-off).

Per-port slack before and after
-------------------------------

The worst over both modes and all eight contexts, setup at SS and hold at FF,
in ps (``make flat-compare``, ``runs/flat/compare.csv``). "Before" is run 013
on the layouts of runs 008 and 012; "after" is this run.

========== ====== ====== ================ ================ ===========
Port       Budget Budget Flat setup       Flat hold        Slice alone
           before after  before -> after  before -> after  setup after
========== ====== ====== ================ ================ ===========
scan_in    588    860    +206.0 -> +141.4 +112.2 -> +104.8 +93.5
rst_core_n 588    700    +217.2 -> +299.1 +217.9 -> +111.4 +121.8
scan_out   588    790    +276.5 -> +416.6 +70.7 -> +27.2   +143.2
ob_addr    588    775    +352.9 -> +363.8 +31.4 -> +29.3   +164.2
ob_beat    588    730    +441.9 -> +473.5 +52.4 -> +52.7   +233.4
ob_data    588    650    +564.0 -> +473.0 +26.5 -> +26.0   +238.7
ob_valid   588    690    +481.6 -> +474.6 +58.3 -> +46.7   +279.2
ob_accept  588    625    +622.5 -> +518.0 +63.6 -> +46.1   +322.7
ib_data    588    625    +623.1 -> +556.7 +44.2 -> +38.6   +332.3
fb_sig     588    665    +591.1 -> +611.0 +81.2 -> +55.2   +296.3
ib_credit  588    540    +825.9 -> +647.5 +42.1 -> +41.3   +417.8
ob_port    588    535    +787.2 -> +650.2 +43.4 -> +49.8   +376.9
========== ====== ====== ================ ================ ===========

The other 15 ports stay between +587 and +737 ps of setup and +32 and +72 ps
of hold. ``scan_en`` has no timed path.

The revision did what it was for on the ports that the top had short:
``ob_addr`` gains 11 ps flat and ``rst_core_n`` 82 ps, and both sides of each
now keep a margin (``ob_addr``: +164 ps in the slice alone, about +200 ps on
the top side). ``scan_in`` lost 65 ps flat. Its slice side was cut from 588
to 316 ps and keeps +93.5 ps alone, as planned. Its top side, from the
falling-edge lockup latch of chain 5 to u_slice_5, now needs about 812 ps on
the new layout, against 756 ps in run 013, so the top keeps about 48 ps of
the 104 ps planned. The least boundary setup is now +141.4 ps (``scan_in``,
u_slice_5) and the least boundary hold +26.0 ps (``ob_data``, u_slice_1),
against +206.0 and +26.5 ps before.

``make flat-compare-bad`` lowers one setup slack of ``ob_data`` at u_slice_3
by 1 ns in a copy of the tables, and the comparison fails on it as it must.

The tables in ``runs/flat/after`` and ``runs/flat/compare.csv`` were written
again by run 023, on the final layouts. The figures above are those of the
layout of run 020.
