006: top with the station borders kept in synthesis
=====================================================

This is a trial of the fix found in run 005, outside the flow. The top was
synthesized with the same script and settings plus one setting that keeps the
borders of every ``iwc_station`` instance while the rest is still optimised
across its units, and then run from floorplan to global route with
the scripts and the provisional slice views of run 005 (115.0 x 182.8 um). The
RTL had changed slightly since run 002 (the scheduler holds 192 flops in place
of 136).

With the borders kept, the lane's AND-OR stays inside each station, about
2,300 cells move from the output queues into the stations, and one lane per
port comes down the spine.

.. code-block:: text

   Total         21789860       4841368           22.22%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (222.3, 401.3) (224.6, 403.6) um: 87% of what detailed routing can fill
   groute: spine foot      y   91.2 M5   701 of  2532 tracks (27.7%)
   groute: spine foot      y   91.2 M7   985 of  1899 tracks (51.9%)

=================================== ============ ============
Figure                              Run 005      Kept borders
=================================== ============ ============
cells in synthesis                  88,113       89,908
placed WNS at SS (ns)               -0.880       -0.789
global route WNS at SS (ns)         -0.940       -0.616
overflow (tracks)                   49           0
tightest spot                       104%         87%
M5 tracks used at the foot          64.6%        27.7%
M7 tracks used at the foot          61.8%        51.9%
most M5 and M7 used at any cut      64.6%        51.9%
repair buffers                      31,550       23,603
=================================== ============ ============

The floorplan check passes on this placement and fails on the misplaced case.
The picture of the placed top is from this run.

Not done
--------

* The synthesis script itself is unchanged, so the flow's netlist is still
  that of run 005 until the station borders are kept there.
* Timing is not closed. The worst paths at global route run from the
  feedback port stage's head slot to the per-slice feedback credits, up to
  0.62 ns short with ideal clocks and no timing repair.
* The slice views are provisional.
