019: slice closed against the revised budget
============================================

The slice budget was revised once, from the first flat run (run 013), and the
slice was rebuilt from synthesis against the new table and signed off whole.

The rule
--------

Run 013 proposed to give the top side of each port exactly what its worst bit
needed. That leaves the top no margin for its own later changes, such as the
denser power grid of run 020. The revision instead splits each port's flat
slack evenly: the top side gets what the worst bit needs plus half of that
bit's flat slack at SS, rounded up to 5 ps, and the slice gets the rest of the
1,176 ps. ``make flat-rebudget`` writes the table (``runs/flat/rebudget.csv``)
from the bits of run 013, which are kept in ``runs/flat/before``.

=============== ====== ====== ======== ========= ========= ==================
Port            Dir.   Before Top      Flat      After     Slice alone, SS
                       (ps)   needs    slack     (ps)      setup (ps),
                              (ps)     (ps)                predicted
=============== ====== ====== ======== ========= ========= ==================
scan_in         input  588    756.4    +206.0    860       +81.3
scan_out        output 588    647.5    +276.5    790       +134.0
rst_core_n      input  588    591.4    +217.2    700       +108.6
ob_addr         output 588    586.9    +352.9    775       +107.5
ob_beat         output 588    504.8    +441.9    730       +216.7
ob_valid        output 588    448.6    +481.6    690       +240.2
ib_credit       output 588    124.2    +825.9    540       +410.1
ob_port         output 588    138.6    +787.2    535       +390.8
=============== ====== ====== ======== ========= ========= ==================

The other 19 timed ports move by +2 to +92 ps toward the top. ``scan_en`` has
no timed path in either mode and keeps 588 ps. The sign-off configuration of
the slice now gives each port group its own delay, with the least of the table
(535 ps) for every port.

The slice
---------

The flow ran from synthesis to the views in about a minute and a half on four
threads, and the whole sign-off run on commit 522cc67 gave SIGNOFF PASS in
11.5 minutes on eight.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 96 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  ir           2 of 2 items passed, 686 s
   SIGNOFF PASS iwc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================= ================= =================
Figure                                  Run 014           Run 019
======================================= ================= =================
setup slack at SS (ns)                  0.221             0.093
hold slack at FF (ns)                   0.008             0.009
synthesized cells                       16,861            16,805
cell area (um2)                         4,288             4,262
utilization, routed                     53.1%             52.9%
power at TT                             57.1 mW           57.0 mW
static drop                             0.45%             0.45%
======================================= ================= =================

The least setup slack is now on ports, as the rule intends: ``scan_in[0]``
into the first flop of chain 0 (+93.3 ps, predicted +81.3), ``scan_in[1]``
(+103.4 ps) and ``rst_core_n`` (+124.0 ps, predicted +108.6). The worst path
inside the slice is +134.9 ps, from ``u_inq.waiting[3]`` to the counter RAM's
read address, against +212.7 ps in run 013: the rebuilt layout differs from
synthesis on, and the repair works only toward its margin of 20 ps. The
per-port slack after the revision, alone and in the eight contexts, is in the
record of the flat run on the final layouts (run 021).

The DRC deck drew 46 of the slice's 228 windows, as in run 014. SRAM power and
timing rest on typical-only views and are estimates.
