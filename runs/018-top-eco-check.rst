018: top after the hold ECO, timing and electrical checks
=========================================================

The layout of run 016, after the hold ECO stage, was judged by the sign-off
command's timing and electrical checks alone, with no other run on the
machine (``--only slack,electrical,routing``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1150 s
   FAIL  slack        36 of 37 items passed, 1154 s
           fail pending/*: nothing fails under the pending row iwc_top:slack: remove the row

Every slack item passes in both modes at SS, TT and FF, and the only failing
item was the stale pending row, which is removed.

===================== ============== ==============
Figure (sign-off)     Run 017        Run 018
===================== ============== ==============
setup slack at SS     +120 ps        +120 ps
setup slack at FF     not read       +331 ps
hold slack at FF      -1.3 ps        +6.5 ps
hold slack at SS      not read       +30.2 ps
===================== ============== ==============

The end that failed, ``scan_in[1]`` into the first flop of chain 1, reads
+19.8 ps. The least hold is now ``scan_in[6]`` at +6.5 ps, which the ECO did
not touch because its own session read it above its 28 ps threshold.

The routing item (the router's rule check over the whole top) had been
running for over 35 minutes when the results were written down, so it is not
judged here and stays open. The ECO changed 13 cells and their nets only.
Run on commit 16a31ac.
