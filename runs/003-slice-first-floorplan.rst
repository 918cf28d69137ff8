003: first floorplan of the slice
=================================

The first floorplan took the estimate of the outline in "Ronaldsay-IWC
specification", section "Floorplan", 112.0 x 179.3 um of die. With the
netlist of run 001 the floorplan check failed on utilization:

.. code-block:: text

   FAIL utilization  53.1% at placement (estimate); 54.7% to 57.8% routed after
                     8% to 24% growth of the cells; target 53% routed

Placement already stood at the specification's 53%, before the clock tree,
hold buffers and timing repair, so the outline was too small.

Outline
-------

We sized the core from run 001 so that the routed slice lands at 53% with the
middle of the 8 to 24% growth that the same section allows:

================================================ ===========
Item                                             Value
================================================ ===========
cells of the synthesized netlist (LEF outlines)  3,121 um2
scan flops, 7,283 x 0.0729 um2                   531 um2
growth to routing, 16%                           584 um2
macros                                           6,444 um2
taps and end caps                                108 um2
total after routing                              10,788 um2
core at 53%                                      20,355 um2
core at 1.6:1, snapped to sites and rows         112.806 x 180.630 um
die, with 1.08 um on each side                   114.966 x 182.790 um
================================================ ===========

The height is above the 172 um that two stacked data macros need.

Rows beside the counter macro
-----------------------------

On the resized outline the strips of rows on either side of the counter macro
were 13.4 and 14.0 um wide. Row pieces under 14 um get no tap, so they were
dropped, and the counter macro's pins and the middle control pins faced no
rows at all. We now derive the strips: 16 um of rows in the channel between
the counter macro and the tag column, and the rest of the logic width split
between the strip at the spine edge and the strip before the data macros. The
channel between the two data columns went from 10 to 8 um, which still gives
the outer column 166 M5 tracks to lift its pins to M6, so that both side strips
reach 15.4 um. The floorplan now stops with an error if a side strip falls
under 14.5 um.

Before and after
----------------

=================================== ============== ==============
Figure                              First          Now
=================================== ============== ==============
die (um)                            112.0 x 179.3  115.0 x 182.8
core area (um2)                     19,454         20,376
rows at mid height, spine side      none           15.4 um
rows at mid height, tag channel     none           15.9 um
utilization at placement            53.1%          50.7%
utilization routed, 8% to 24%       54.7 to 57.8%  52.2 to 55.3%
floorplan check                     FAIL           PASS
=================================== ============== ==============

Utilization is an estimate from placement. The specification's figure is
measured on the routed slice, which has not been built yet.
