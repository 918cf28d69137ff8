031: release 1.0 rebuilt on a new machine
=========================================

The build folder of runs 028 to 030 was gone, so both levels of release 1.0
were rebuilt from commit e7fcb17 with ``make iwc_slice-final iwc_top-final``
(4 threads a stage), and the slice was signed off again on the rebuilt
layout. The ECO files lay uncommitted beside it, and neither level reads
them. The ECO of release 1.1 starts from this top.

The slice took 3 minutes to its views and the top 63 minutes, most of it in
sign-off's slack check of the finished layout, which the hold stage reads.
The layouts match those of the closing run:

================================ ================ ================
Figure                           Run 028          Run 031
================================ ================ ================
slice placed cells               23,857           23,857
slice die area                   21,014.6 um2     21,014.6 um2
top cells after the finish stage 138,688          138,688
top hold buffers of the ECO      33               33
top placed cells                 138,721          138,721
================================ ================ ================

.. code-block:: text

   SIGNOFF PASS iwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1558 s

The slice run passed the lock check too, since it ran in the working copy,
and its record check held every main figure within 2% of run 028's. The top
was not signed off again here; its layout and figures are those of run 028.
