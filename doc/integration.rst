Ronaldsay-IWC integration notes
===============================

Ronaldsay-IWC is the inbound write cache of a server I/O hub, built in ASAP7
at 850 MHz. The chip instantiates one hard block, ``iwc_top``. It holds eight
copies of the hardened slice ``iwc_slice`` (``u_slice_0`` to ``u_slice_7``) in
four mirrored pairs along a vertical spine, and a south region below pair 0
with the fabric port stages, steering, the drain scheduler, the output queues,
feedback routing and the register block. The ports and their behaviour are
given in "Ronaldsay-IWC interface" and the design in "Ronaldsay-IWC
specification".

Layout figures below are those of the closing run (run 028), whose top holds
the slice as signed off in run 019, unless a row names another run. Figures
that rest on the SRAM views are estimates (see `What rests on the SRAM views`_).

Instantiation
-------------

The block is placed R0 with its south edge against the hub fabric stop, whose
pin order the south edge follows ("Ronaldsay-IWC interface", section "Pin
order"). A mirrored placement would reverse that order, so it needs the
stop's order mirrored as well.

=============== ==============================================================
Item            Value
=============== ==============================================================
outline         353.646 x 833.760 um, origin at the lower left corner (0, 0)
area            294,856 um2
core            (1.08, 1.08) to (352.566, 830.790) um
south pins      2,316 on M5, from x = 10.236 to 343.596 um, one every
                0.144 um (every third track)
``clk_core``    on the south edge at x = 176.844 um, the spine axis, in the
                middle of the row
west pins       98 on M4, from y = 35.964 to 54.588 um, one every 0.192 um
                (every fourth track)
pin shape       0.024 x 0.084 um, on the die edge
supply pins     VDD and VSS, 34 M9 straps each, 1.6 um wide, over the whole
                height
signals         M2 to M7
power grid      M1 and M2 rails, straps on M5 to M9
=============== ==============================================================

The south edge carries every fabric port and ``clk_core``. The west edge
carries the register port, ``clk_reg``, both resets and the scan ports, beside
the register block low in the south region. The north and east edges have no
pins.

No metal layer up to M9 is left to the chip over the block. Signals use M2 to
M7, and M8 and M9 carry only the block's grid (1.6 um straps every 6 um and
every 10 um), so chip routes must go around the outline. The block keeps no
halo of its own beyond the space between the die edge and its rows (1.08 um,
and 2.97 um on the north edge), so the chip's spacing rule between blocks
applies.

Slices inside the top
~~~~~~~~~~~~~~~~~~~~~

These rules matter only if the top is laid out again, for example for a new
grid or another slice.

* The slice is 114.966 x 182.790 um (``CLASS BLOCK``). Its 649 signal pins are
  on M4 on the edge that faces the spine, its supply pins are its 42 M6 straps
  of each net, and it obstructs M1 to M6.
* Odd slices stand east in R0 at x = 237.6 um and even slices west in MY at
  x = 1.08 um, so that both present the same pin order to the spine. Pair k
  starts at y = 90.72 + 185.76 k um.
* Slice origins sit on a 2.16 um step, the least common multiple of the row
  height (0.27 um) and the M4 pitch (0.048 um), so the pins of every copy stay
  on the top's M4 tracks.
* Stacked slices leave channels of 2.97 um (at most 10 um allowed). The
  channels hold no rows, because the tap cells keep a vertical halo of just
  over half a channel, and the slice grid keeps a vertical halo of 1.6 um.
* The spine is 121.554 um wide (x = 116.046 to 237.6 um). Each station is
  held beside its own pair, and the top has no horizontal routing layer over
  a slice, so no lane leaves the spine.
* Over each slice the top's M7 straps stand in VDD and VSS pairs 1.2 um apart,
  every 10.8 um, with one pair on the slice's centre line.

Clocks and resets
-----------------

Registers use synchronous reset, because the ASAP7 scan flip-flops have no
asynchronous reset. Each clock must therefore run while its reset is low.

=============== ==============================================================
Port            What it expects
=============== ==============================================================
``clk_core``    850 MHz (1.176 ns) in function and 100 MHz in scan shift. It is
                timed with 35 ps of setup and 8 ps of hold uncertainty and
                driven like a ``BUFx2_ASAP7_75t_R``, and the chip's jitter at
                the pin must fit in that uncertainty.
``clk_reg``     100 MHz (10 ns), asynchronous to ``clk_core``, and 100 MHz in
                scan shift, with the same uncertainty and driver.
``rst_core_n``  Active low and asynchronous at the pin, synchronized by two
                flip-flops on ``clk_core`` (``u_sync_rst_core``). It must be
                low for at least three ``clk_core`` edges and acts within
                three. It is timed as a maximum delay of one period into the
                first stage, with no hold check.
``rst_reg_n``   The same on ``clk_reg`` (``u_sync_rst_reg``).
=============== ==============================================================

The synchronized core reset drives the core logic of the top and, along the
spine, the ``rst_core_n`` pins of all eight slices. The register reset reaches
only the register port's side on ``clk_reg``, which holds 53 flip-flops.

The two resets are independent, and neither needs the other first. At power-up
both are held low while the clocks run, and they can be released in either
order. After ``rst_core_n`` rises, the slices clear their tags and counters in
an init sweep of 128 cycles, and the fabric readys rise at most 150 cycles
later. A register request may be raised in the first ``clk_reg`` cycle after
``rst_reg_n`` rises. Accesses to core registers end with ``reg_err`` until
``PORT_STATUS.core_ready`` reads 1.

A reset of one domain alone is allowed at any time:

* A core reset alone clears every line, queue, credit, counter and core
  register, and lines accepted but not drained are lost. The fabric readys and
  valids are 0 from the third edge and stay 0 through the init sweep. The flag
  ``core_busy``, set by the reset and cleared when all init sweeps are done,
  reaches the register side through a synchronizer, so the register port goes
  on serving ``ID`` and ``PORT_STATUS`` and refuses core registers.
* A register reset alone returns the handshake to idle and leaves the core as
  it was. An access that the core has started completes once, unacknowledged,
  and one that it has not started is never carried out.

The exact effects at the ports are in "Ronaldsay-IWC interface", section
"Resets".

Clock insertion delay from each clock pin to the top's own registers, with
the layout's own extraction:

============ ====== ========= ============== =========
Clock        Corner Registers Latency (ps)   Mean (ps)
============ ====== ========= ============== =========
``clk_core`` SS     33,622    675.1 to 728.5 701.3
``clk_core`` FF     33,622    413.4 to 459.3 437.9
``clk_reg``  SS     53        66.4 to 67.2   66.8
``clk_reg``  FF     53        38.0 to 39.0   38.6
============ ====== ========= ============== =========

The slices' clock pins are reached earlier (474 to 479 ps at SS), because the
tree counts the insertion delay of each slice's own tree from the slice's
timing view.

Fabric and register ports
-------------------------

The fabric ports are ``in0_*``, ``in1_*``, ``llc_*``, ``mem_*`` and ``fb_*``.
Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. A chip-level check must add the insertion delay above to
the block's side, or use the block's timing views, which carry it. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs see a load of 4 fF.

=================== ============== ===== ======== =============
Ports               Clock          Mode  Max (ps) Min (ps)
=================== ============== ===== ======== =============
fabric              ``clk_core``   func  470      0
register port       ``clk_reg``    func  5,000    0
scan, chains 0 to 7 ``clk_core``   func  588      0
scan, chain 8       ``clk_reg``    func  5,000    0
all but the resets  shift clock of shift 5,000    0
                    its domain
``rst_core_n``      ``clk_core``   func  1,176    no hold check
``rst_reg_n``       ``clk_reg``    func  10,000   no hold check
both resets         shift clocks   shift 10,000   no hold check
=================== ============== ===== ======== =============

``scan_en`` is held by case analysis, at 0 in the functional mode and at 1 in
shift, so no path through it is timed.

Every input drives an input buffer first. Most inputs then go straight to a
port register, but the groups below reach logic before their first register.
Cells are counted from the port on the worst path to each endpoint, with the
input buffer, hold buffers and the repair's inverters, and the table gives the
largest count of each group. Gates are cells other than buffers and
inverters.

============= ============================= ==================================== ===== =====
Group         Inputs                        Logic before the register            Cells Gates
============= ============================= ==================================== ===== =====
valids        ``in0_valid``, ``in1_valid``, handshake into the slot clock gates, 6     5
              ``fb_valid``                  slot valids, write slot and ready
addresses     ``in0_addr``, ``in1_addr``,   slice hash into the slot payload     11    3
              ``fb_data[39:0]``
drain readys  ``llc_ready``, ``mem_ready``  output queue load, clock gates and   15    7
                                            pointers, scheduler credits and
                                            eligible slices
register port ``reg_req``, ``reg_write``,   handshake and address decode on      10    7
              ``reg_addr``, ``reg_wdata``   ``clk_reg``
============= ============================= ==================================== ===== =====

The drain readys are a stated exception to registered fabric ports, explained
in "Ronaldsay-IWC specification", section "Drain port readys". The data and
signature inputs, ``fb_data[51:40]`` and the scan inputs pass buffers only.

Measured slack of each interface at its worst bit, with setup at SS and hold
at FF against the budgets above, on the final layout of the closing run
(run 028) with its own extraction and the slice views of run 019:

============================== ==== =========== =================== ===================
Interface                      Dir. Budget (ps) Setup SS (ps)       Hold FF (ps)
============================== ==== =========== =================== ===================
``in0`` valid, addr, data, sig in   470         +179.7              +10.2
                                                (``in0_addr[23]``)  (``in0_addr[38]``)
``in0_ready``                  out  470         +263.7              +105.9
``in1`` valid, addr, data, sig in   470         +155.3              +10.2
                                                (``in1_addr[26]``)  (``in1_addr[21]``)
``in1_ready``                  out  470         +256.4              +110.9
``llc`` valid, addr, data, sig out  470         +231.6              +60.3
                                                (``llc_data[260]``) (``llc_data[392]``)
``llc_ready``                  in   470         +119.9              +13.3
``mem`` valid, addr, data      out  470         +229.2              +55.6
                                                (``mem_data[98]``)  (``mem_data[485]``)
``mem_ready``                  in   470         +135.5              +9.3
``fb_valid``, ``fb_data``      in   470         +226.4              +15.9
                                                (``fb_data[36]``)   (``fb_data[0]``)
``fb_ready``                   out  470         +277.3              +102.3
register port inputs           in   5,000       +4,455.1            +29.7
                                                (``reg_addr[7]``)   (``reg_req``)
register port outputs          out  5,000       +4,777.5            +50.9
                                                (``reg_rdata[26]``) (``reg_rdata[14]``)
``scan_in``                    in   588, 5,000  +240.0              +11.0
                                                (``scan_in[5]``)    (``scan_in[4]``)
``scan_out``                   out  588, 5,000  +186.8              +44.7
                                                (``scan_out[4]``)   (``scan_out[8]``)
``rst_core_n``                 in   1,176       +1,110.8            none
``rst_reg_n``                  in   10,000      +9,937.2            none
============================== ==== =========== =================== ===================

These figures come from one timing session per corner in the place-and-route
tool, on the flow's own extraction. On its own extraction sign-off reads
+120.1 ps of setup at SS and +11.2 ps of hold at FF for the whole top, the
hold on ``in0_addr[38]`` (run 028). So a fabric input must hold each value
until the block's mean clock arrival after the edge, and the address inputs
and the drain readys have about 10 ps to spare there.

Slice budget
------------

Every slice data port is registered on both sides of the boundary, and the
station stands beside its pair, so what differs between the eight contexts is
mainly the clock arrival. The budget gives the top's share of the 1,176 ps
period to each port group as an input or output delay from the mean clock
arrival, and the slice gets the rest. One table serves all eight instances
(``constraints/iwc_slice_budget.tcl``).

The first budget gave each side 588 ps. It was revised once, from the first
flat timing run on the layouts of runs 008 and 012 (run 013). The top's side
got what the port's worst bit needed in its worst context plus half of that
bit's flat slack at SS, rounded up to 5 ps, so both sides keep half of the
slack. Ports without a timed path kept 588 ps. The slice was closed and signed
off against the revised table (run 019), and flat timing on the final layouts
keeps every boundary path positive in all eight contexts, at SS and FF, in
both modes (run 028). The least boundary setup is +172.9 ps (``scan_in``,
``u_slice_2``) and the least boundary hold +25.3 ps (``ob_addr``,
``u_slice_3``).

The table gives the top's share before and after the revision, the slice's
share after it, and the worst flat slack after it over both modes and all
eight contexts (run 028):

=================== ====== ====== ===== ===== ========== ==========
Port                Dir.   Before After Slice Flat setup Flat hold
                           (ps)   (ps)  (ps)  SS (ps)    FF (ps)
=================== ====== ====== ===== ===== ========== ==========
``ib_valid``        input  588    595   581   +713.1     +64.6
``ib_beat``         input  588    595   581   +721.4     +62.4
``ib_data``         input  588    625   551   +516.0     +36.4
``ib_addr``         input  588    630   546   +689.8     +48.7
``ib_sig``          input  588    600   576   +726.3     +57.2
``ib_credit``       output 588    540   636   +816.9     +33.4
``ob_req``          output 588    600   576   +698.7     +34.4
``ob_gnt``          input  588    605   571   +673.8     +48.1
``ob_valid``        output 588    690   486   +517.2     +50.5
``ob_beat``         output 588    730   446   +456.6     +56.1
``ob_port``         output 588    535   641   +781.3     +42.4
``ob_data``         output 588    650   526   +562.1     +26.8
``ob_addr``         output 588    775   401   +383.3     +25.3
``ob_sig``          output 588    605   571   +666.2     +27.4
``ob_accept``       input  588    625   551   +643.2     +50.1
``fb_valid``        input  588    600   576   +686.1     +67.0
``fb_sig``          input  588    665   511   +594.9     +64.4
``fb_used``         input  588    645   531   +615.1     +74.5
``fb_credit``       output 588    590   586   +655.1     +39.7
``cfg_predict_en``  input  588    650   526   +639.5     +68.7
``cfg_dead_thresh`` input  588    680   496   +581.0     +63.1
``cfg_flush``       input  588    675   501   +683.8     +68.2
``st_init_busy``    output 588    610   566   +718.8     +41.5
``st_flush_done``   output 588    595   581   +658.0     +41.4
``rst_core_n``      input  588    700   476   +229.4     +204.1
``scan_en``         input  588    588   588   no path    no path
``scan_in``         input  588    860   316   +172.9     +104.8
``scan_out``        output 588    790   386   +430.0     +26.7
=================== ====== ====== ===== ===== ========== ==========

Flat timing in a new context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new top layout, or a new slice, is a new context for the boundary, and flat
timing must be run on it again. ``make flat-timing`` times the slice alone
with its own constraints, then the top with all eight slices expanded, each
from the slice's netlist with its own SPEF under its instance path. Each mode
and corner is one session, eight in all (func and shift, SS and FF, for the
slice alone and flat). The sessions use four threads and took a little over
two minutes on the final views. The settings are make variables of
``tests/flat.mk``:

====================== ============================== ======================================
Variable               Default                        Use
====================== ============================== ======================================
``FLAT_TOP``           ``build/iwc_top/final``        folder of the top's netlist and SPEF
``FLAT_TOP_NETLIST``   ``$(FLAT_TOP)/iwc_top.v``      the top's netlist
``FLAT_TOP_SPEF``      ``$(FLAT_TOP)/iwc_top.spef``   the top's SPEF
``FLAT_SLICE``         ``build/iwc_slice/final``      folder of the slice's netlist and SPEF
``FLAT_TABLES``        ``runs/flat/after``            tables and summaries of each session
``FLAT``               ``build/flat``                 logs and the tables of every bit
``SPEF_u_slice_<k>``   none                           another SPEF for one instance only
====================== ============================== ======================================

For a trial, point ``FLAT_TABLES`` away from the recorded tables::

    make flat-timing FLAT_TOP=build/iwc_top/final FLAT_SLICE=build/iwc_slice/final \
        FLAT_TABLES=build/flat/trial

Each session prints the worst path of the whole design and of each boundary
direction. The target fails at the end if a boundary path is negative, a view
is missing, or a net with loads is left without parasitics. The tables give
the worst bit of every port in every context, and ``make flat-compare``
writes ``runs/flat/compare.csv`` from them, port by port against the first
run.
The slice is signed off against the revised table, so a new context that
leaves a boundary path negative is mended on the top's side.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
34 M9 straps of each net, and the chip feeds them from bumps.

============ ============================================================
Layer        Grid
============ ============================================================
M1, M2       rails on every row (0.018 um)
M5, M6       0.216 and 0.288 um straps every 5.4 um
M7           0.544 um straps every 10.8 um, in VDD and VSS pairs over the
             slices, one pair on each slice's centre line
M8           1.6 um straps every 6 um, no signals
M9           1.6 um straps every 10 um, no signals, supply pins
slice        42 M6 straps of each net, fed by the top's M7
============ ============================================================

Until chip integration gives a bump map, we assume a square array of bumps on
a 40 um pitch, VDD and VSS alternating like a checkerboard, so each net has a
bump every 80 um along a row. Each bump has a 16 um pad and feeds every M9
strap of its own net under the pad at three points, 6 um apart. The M9
straps are offset so that every bump centre lies 2.5 um from a strap of each
net, and every bump lands on two straps of its own net (570 VDD and 564 VSS
points). The grid stage writes these feed points and sign-off's drop analysis
reads them. A bump map with another pitch or pad moves the points, and the
drop must then be run again.

Power at TT, with the activity of the workload test, is 516.6 mW for the
block, of which 456.0 mW are the eight slices' views (run 028). A slice takes
57.0 mW, 51.9 mW of it in the SRAMs (run 019).

The static drop limit of 2.5% per rail is split between the levels, because
their drops add. The slice gets 1.0% and the top 1.5%. Each figure is
sign-off's static analysis with ideal supplies at the feed points, so the
drop in the bumps, package and board is not in it. The slice is judged fed at
all of its M6 straps, as the top feeds them. The top's analysis draws each
slice's current from its M6 straps at the slice's centre line, which is why
the top's M7 pairs stand there. Instance powers come from the power analysis
above.

============ ====== ====== ======================================= ========
Level        Rail   Limit  Static drop                             Run
============ ====== ====== ======================================= ========
slice        VDD    1.0%   0.45% (3.15 mV)                         019
slice        VSS    1.0%   0.40% (2.80 mV)                         019
top          VDD    1.5%   1.20% (8.41 mV at ``u_slice_6``)        027
top          VSS    1.5%   1.28% (8.93 mV at ``u_slice_5``)        027
both levels  VDD    2.5%   1.65%                                   019, 027
both levels  VSS    2.5%   1.68%                                   019, 027
============ ====== ====== ======================================= ========

Scan
----

Scan shift runs with ``scan_en`` at 1 and both clocks at 100 MHz
(``clk_scan`` on ``clk_core``, ``clk_scan_reg`` on ``clk_reg``), and every
port has 5 ns on either side. Each flip-flop is on a chain of its own clock
domain, stitched by location and reordered by clock tree leaf. Clock gates take
``scan_en`` as test enable, so gated flip-flops shift too. Chains start and end
in the south region beside the scan pins.

====== ============ ================================= ================ ======= ===================
Chain  Clock        Ports                             Flip-flops       Lockups At the output
====== ============ ================================= ================ ======= ===================
0 to 7 ``clk_core`` ``scan_in[k]`` to ``scan_out[k]`` 11,480 to 11,549 1       inverted on even
                                                                               chains, true on odd
8      ``clk_reg``  ``scan_in[8]`` to ``scan_out[8]`` 53               0       inverted
====== ============ ================================= ================ ======= ===================

The counts come from the shift simulation of the final netlist of release
1.1, with 91,997 scan flip-flops in all. The ECO of release 1.1 added its 66
flops to two chains: the two stall flops to chain 1 (11,488) and the 64
counter flops to chain 6 (11,549). The other chains are as in release 1.0,
where chains 1 and 6 held 11,486 and 11,485 (run 028), with 91,931 scan
flip-flops in all. Chain k runs through the lower half of its south column and half of
the station beside ``u_slice_k``, enters the slice through the lockup latch
``scan_lockup_k``, passes both slice chains in series, and returns through the
upper half of its south column. The lockup latch (``DLLx1``, on the top's
clock) is open while the clock is low, so each bit is held for half a cycle
across the boundary, where the clock arrivals of the two sides differ by the
slice's insertion delay.

``scan_en`` has a buffer tree of its own. Because case analysis holds it in
both modes, the flow's timing never sees its slews, and the ECO stage checks
them on sign-off's extraction (296.2 ps at worst on the flow's extraction,
against 320 ps, run 028). Shift was simulated through all nine chains on the
final layout. No capture patterns have been generated or simulated, and
equivalence is proven only with ``scan_en`` at 0.

What rests on the SRAM views
----------------------------

Each slice holds eight ``fakeram_32x46`` tag macros, four ``fakeram_256x128``
data macros and one ``fakeregfile_128x64`` counter macro. The kit gives them a
LEF and a typical-only Liberty view, and no layout.

* Timing. The SS and FF analyses use the typical view of each macro with a
  10% derate in place of 5%. Every path into or out of an SRAM is an
  estimate, the worst setup path inside the slice among them (into the
  counter macro's read address). The RAM inputs are assumed to need about
  50 ps of hold.
* Power and drop. SRAM power comes from the typical-only views, 51.9 mW of
  the slice's 57.0 mW at TT (run 019), so the block's power and both levels'
  drop are estimates.
* Layout. The macros are empty cells in the GDS of both levels. The chip's
  GDS merge must supply them, and DRC and LVS have not covered them.

Known weaknesses and open items
-------------------------------

Nothing is open in sign-off. Both levels give SIGNOFF PASS in the closing run
(run 028). The two items that run 024 left open are closed: the top's size
check passes against its planned size, which was corrected from its first
synthesis to 90,000 cells (89,825 synthesized), and the drop on VSS is 1.28%
with every bump on two straps of its net (runs 027 and 028).

Weaknesses that integration should know:

* The bump array and its feed points are our assumption.
* The drain readys pass up to 15 cells before a register (see `Fabric and
  register ports`_).
* Hold is thin at the fabric address inputs and the drain readys (+9.3 to
  +11.2 ps at FF, as above) and inside the slices (+8.9 ps at FF in the
  slice, run 019, and +9.2 ps flat, run 028).
* Flat timing covers SS and FF only, without TT or crosstalk, with one set of
  extraction rules for both corners.
* Sign-off's DRC judged 605 of the top's 3,024 windows (run 028).
* Two mutants survive that no check within the interface can catch: a clock
  gate's clock inverted on one input queue entry, which is a timing fault, and
  a steering register without reset, which is wrong only for the first edge
  of a reset that must last three (run 029).

Hand-off views
--------------

``make signoff`` rebuilds both levels to GDS, runs sign-off on each and then
the project's own checks. ``make handoff`` then packs what chip integration
receives into ``build/handoff``, from those final files, without starting a
layout stage or a sign-off run. It writes the top's timing views from its
final layout when they are missing or older than it, and runs flat timing
only when its tables or logs are missing. ``make handoff-check`` checks that
every file is there and not empty, that the sizes and sums of the manifest
hold, that each LEF's pin order equals its pin-order table, and that every
SDC holds SDC commands only.

In the table, ``<level>`` is ``iwc_top`` or ``iwc_slice``.

============ ============================================ ================================================
View         Files under ``build/handoff``                Content
============ ============================================ ================================================
GDS          ``<level>/<level>.gds``                      final layout, the top with the slice merged and
                                                          the SRAMs as empty cells
LEF          ``<level>/<level>.lef``                      abstract with pins, supply pins and obstructions
Liberty      ``<level>/<level>_SS.lib``, ``_TT.lib``,     timing views, one corner per session
             ``_FF.lib``
netlist      ``<level>/<level>.v``                        final netlist
SPEF         ``<level>/<level>_SS.spef``, ``_FF.spef``    sign-off's extraction of the final layout
SDC          ``<level>/<level>_<mode>_SS.sdc``,           plain constraints of each mode (func, shift) at
             ``_FF.sdc``                                  SS and FF
slice budget ``iwc_slice/iwc_slice_budget.csv``, ``.rst`` slice budget table
pin orders   ``iwc_slice/iwc_slice_pins_west.csv``,       the slice's spine edge and the top's south and
             ``iwc_top/iwc_top_pins_south.csv``,          west edges
             ``iwc_top/iwc_top_pins_west.csv``
flat timing  ``flat/flat_<mode>_<corner>.txt``, ``.csv``, summaries, tables and logs, func and shift at
             ``.log``                                     SS and FF
flat summary ``flat/flat_summary.txt``                    one line per context at SS and FF
============ ============================================ ================================================

The project's constraints give each port delay from the mean clock arrival at
the level's registers, through a procedure of the sign-off tools that picks
the register nearest that mean as the reference pin. The hand-off carries
plain SDC instead. Each mode's constraints are read on the final database
with the final extraction, one corner a session, and written back by the
router with the picked register as ``-reference_pin``. The pick differs
between SS and FF, so there is one file for each corner, to be used with the
SPEF and Liberty of the same corner. A mode whose files came out the same at
both corners would be handed off once, as ``<level>_<mode>.sdc``.

``make handoff-sdc-arcs`` times every port of both levels with the project's
constraints and with the plain SDC, on the same database and extraction, and
fails when a setup or hold slack at a port differs by more than 0.01 ps.

Release 1.1 (the drain stall counters) is packed by ``make handoff-eco1``
into ``build/handoff-eco1``, by the same rules. It holds the ECO'd top with
its own views, sign-off extraction, plain SDC and flat timing, and the slice
of release 1.0 as it stands.

1 GHz grade
-----------

The grade (release 1.2) is release 1.1's function with ``clk_core`` at
1.000 ns. It drops into the same floorplan: ``iwc_top`` keeps 1.1's outline
(353.646 x 833.76 um), its 2,416 pins shape for shape, the pin order and the
layers, which ``make grade-abstract-check`` compares with 1.1's abstract.
The slice keeps its outline, pin edge and pin order. What differs for
integration:

============================ ======================================= =======================================
Item                         Releases 1.0 and 1.1                    1 GHz grade
============================ ======================================= =======================================
``clk_core``                 1.176 ns                                1.000 ns
fabric port delays           470 ps, input and output                470 ps, input and output
register port, scan shift    5 ns on ``clk_reg``, 10 ns shift        the same
scan ports on ``clk_core``   588 ps                                  500 ps
views                        ``build/handoff``, ``build/handoff-     ``build/handoff-1ghz``
                             eco1``
constraints                  ``constraints/``                        ``constraints/1ghz``, written from the
                                                                     1.x files with the grade's period
slice budget                 ``constraints/iwc_slice_budget.tcl``    ``constraints/1ghz/iwc_slice_budget.tcl``
macro power for the drop     3.0, 0.6, 1.0 mW                        3.53, 0.71, 1.18 mW
static drop share            slice 1.0%, top 1.5%                    slice 0.8%, top 1.7%
============================ ======================================= =======================================

The grade's Liberty, SPEF and plain SDC hold only for 1.000 ns and must not
be mixed with a 1.x view. ``make handoff-1ghz`` packs both grade levels by
the rules above, with the grade's constraints and budget table, after
checking the top's abstract against 1.1's.

The grade's slice budget was derived from each port's absolute needs in the
released layouts timed at 1.000 ns and revised once from the grade's first
flat run, splitting each port's flat slack evenly (runs 038 and 039). One
table still serves all eight instances.
