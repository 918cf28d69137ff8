027: both rails fed alike
=========================

Run 024 left the static drop on VSS at 1.54% (10.7 mV at ``u_slice_5``)
against the top's share of 1.5%, while VDD read 1.21%. The feed points were
the cause. The M9 straps stood so that a VSS strap lay under the centre of
every bump, and the VDD straps 5 um to each side. With a 16 um pad, a VDD bump
fed two M9 straps and a VSS bump only one, so the grid had 570 VDD points and
282 VSS points, and each VSS bump pushed its current through half the M9
width.

The M9 straps were moved 2.5 um west. Every bump centre now lies 2.5 um from
a strap of each net, and every bump of either net lands on two straps of its
own (570 VDD and 564 VSS points). Nothing else in the grid changed, and the
top was rebuilt from its power grid stage on commit d209f33 with the grid
change uncommitted. The M7 pair straps and the M8 straps were left at their
widths, since the feed points explained the whole difference between the
rails. The hand calculation is in the specification, section "Drop at a
slice".

.. code-block:: text

   pdn: 189 bumps on a 40 um array, 570 VDD and 564 VSS source points
   PASS  drop/VDD  1.2013 % (at most 1.5), 8.41 mV at u_slice_6 (58.563, 739.104)
   PASS  drop/VSS  1.2759 % (at most 1.5), 8.93 mV at u_slice_5 (295.083, 552.96)

=================================== ================ ================
Figure                              Run 024          Run 027
=================================== ================ ================
VSS feed points                     282              564
static drop, VDD                    1.21% (8.49 mV)  1.20% (8.41 mV)
static drop, VSS                    1.54% (10.7 mV)  1.28% (8.93 mV)
largest VSS segment current, M8     5.1 mA           4.0 mA
largest VSS segment current, M9     6.1 mA           4.7 mA
spine tracks at most, M5 and M7     32.0%, 33.4%     32.0%, 33.4%
global route overflow               0                0
channels between stacked slices     2.97 um          2.97 um
=================================== ================ ================

The spine figures come from the global route of the new placement (the
``groute`` stage), whose worst cuts are at pair 0: M5 809 of 2,532 tracks and
M7 634 of 1,899. The grid change touched only M9, which carries no signals,
so track use moved by at most 2.4 points at any cut, and only through the new
placement. The channels are set by the floorplan, which did not change.

The check was sign-off's ``ir`` alone, on the final layout of this grid
(``--only ir``, 29 minutes on eight threads). It failed only on the pending
row, which no longer had anything under it, and the row was removed. The
ECO stage added 33 hold buffers on sign-off's extraction of this layout, and
sign-off's slack before the ECO read +120 ps of setup at SS and +6.5 ps of
hold at FF. No whole run was made on this layout; the closing run rebuilds it
from a clean checkout.
