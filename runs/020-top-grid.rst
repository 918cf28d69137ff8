020: top rebuilt with a denser grid and the revised slice
=========================================================

The top was rebuilt from its floorplan on the slice of run 019, with a new
power grid, and the hold ECO now reads sign-off's extraction of this layout.
The flow from the floorplan to the GDS took about 23 minutes, 15 of them in the
sign-off slack run that extracts the finished layout for the ECO.

Where the first grid dropped
----------------------------

Run 017 read 4.15% (VDD) and 5.26% (VSS) against the top's 1.5%. Its
``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` show two places:

* The lowest rows of the south region, between x = 100 and 260 um, reached
  28.7 mV. These rows hold the port stages, their hold buffers and the
  steering's clock leaves, about 1 uW/um2 against 0.2 uW/um2 higher up.
  M5 and M6 straps at 10.8 um and M7 at 21.6 um fed them from too far.
* Each slice, at 29 mV. The analysis brings a slice's current, about 80 mA,
  into each of its 42 M6 straps at the slice's centre line. The top's M7
  straps nearest that line carried most of it, from the M8 straps at 20 um
  through a few V7 cuts each (up to 9.8 mA in one M8 segment).

New grid
--------

============ ============================= =============================
Layer        Run 017                       Run 020
============ ============================= =============================
M5           0.12 um every 10.8 um         0.216 um every 5.4 um
M6           0.288 um every 10.8 um        0.288 um every 5.4 um
M7           0.288 um every 21.6 um        0.544 um every 10.8 um
M8           1.6 um every 20 um            1.6 um every 6 um
M9           1.6 um every 20 um            1.6 um every 10 um
============ ============================= =============================

The pitches were chosen with the place-and-route tool's own drop analysis on
the routed database of run 018, with the kit's layer resistances that
sign-off uses, the instance powers of run 017 and the same feed points. That
analysis read 3.33% for the first grid, where sign-off read 4.15%, so its
figures only rank the candidates. It read 0.83% (VDD) and 0.99% (VSS) for the
grid above; M8 at a 5 um pitch read 0.78% on VSS but broke M8's wide-metal
spacing of 1 um (330 router markers), and M7 at 5.4 um gained under 0.1%. The
sign-off figure is in run 022. A VDD bump now feeds two M9 straps and a VSS
bump one, so the feed points were written again (``make iwc_top-sources``),
and a final build now fails while the committed points differ from the grid.

Global routing ended without overflow, and the lanes use at most 33.0% of
the spine's M5 tracks and 33.4% of its M7 tracks (pair 0), as before.

ECO
---

The first pass of this run's ECO stage read the sign-off parasitics of run
018's layout, left over in the build folder, and added buffers for misses
that this layout does not have. Its parasitics are now made by a rule of their
own, a sign-off slack run on the finished folder, and the ECO stops when they
leave a driver with loads unannotated. On the left-over files it stops with
13,837 such drivers; on the right ones 274 drivers are unannotated, none of
them with a load.

.. code-block:: text

   sign-off slack, finished layout   setup +95.6 ps (SS)   hold +6.0 ps (FF)
   eco: 43 ends behind input ports under 28.0 ps of hold at FF
   eco: 53 hold buffers added
   eco: 0 wiring faults
   eco: 0 router markers
   after the ECO, flow extraction    setup +94.1 ps (SS)   hold +9.5 ps (FF)

The ends are port-stage payload bits of ``in0`` and ``in1``, the scheduler's
credit inputs, the register port's synchronizer and the first flops of two
chains. The own checks on the final layout pass: scan shift through all nine
chains of the top and both of the slice, the top floorplan rules, and SLVT
shares of 0.3% (slice) and 15.6% (top, 22,111 of 141,536 cells).

Run on commit 2bc348e and the ECO changes after it, up to 3650f02.
