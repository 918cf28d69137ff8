013: first flat timing across both levels
=========================================

The routed top was timed flat with all eight slices, each expanded from the
routed slice netlist of run 008. The top is that of run 012, run again with
the router's crosstalk buffering turned off, and has 141,703 cells of its own
(154,799 in run 012). The top's netlist is linked
with every ``u_slice_k`` as a hierarchical instance, the top's SPEF is read
for the top and the slice's SPEF for each instance under its own path, and
the top's constraints of the mode are read with propagated clocks and their
5% derates. The slice's 10% derate on its typical-only SRAM views is set as
well, since the top's constraints name no SRAM. Each mode and corner is one
session, SS with the SS libraries and FF with the FF libraries. The slice is
also timed alone with its own constraints, for each port's slack against the
budget as it stands.

The run is ``make flat-timing`` (``tests/flat.mk``, ``scripts/flat_timing.tcl``)
in the place-and-route tool, on 4 threads. The tables are in ``runs/flat/before/``:
``flat_<mode>_<corner>.csv`` with the worst bit of every port in every
instance, ``slice_<mode>_<corner>.csv`` for the slice alone, and a summary
beside each.

Parasitics
----------

Both levels are extracted. Nothing in this run is estimated. The kit has one
set of extraction rules, so each level's one SPEF serves SS and FF.

================ ==================================== =========================
Level            SPEF                                 Drivers annotated
================ ==================================== =========================
top              top's final extraction               145,499
each u_slice_k   slice's final extraction (run 008)   24,641 (all eight equal)
================ ==================================== =========================

302 drivers stay unannotated, and none of them has a load: 272 unused
half-adder carry outputs (``CON``, 8 of them in each slice), 29 repair buffers
at the top whose outputs are left open, and one tie cell. No net is partly
annotated. The flat design has 141,703 cells of the top's own and 24,023 in
each slice instance, 333,887 in all.

OpenSTA's reader, in sta and in OpenROAD, leaves 11 nets of the same views
partly annotated, with 3,445 warnings. The slice clock branch buffers and
their repeaters (``slice_clock_0``, ``slice_clock_0_feed_1`` and so on) drive
nets of their own names, and the reader takes a node such as
``slice_clock_0:35`` for a pin of the cell. Those nets set the slice clock
arrival in every context. On the views of run 012 the script failed in
OpenROAD on 2,676 partly annotated nets after 8 min 42 s. The flat run
therefore uses the router's timer, which reads these nets whole and warns of
the same 11 names.

Results
-------

Every boundary check has positive slack in every context, mode and corner.
A session takes 31 to 35 s for the flat design and 1 to 2 s for the slice
alone, and the whole target 2 min 20 s.

===== ====== ========== ========== ========== ========== ========== ==========
Mode  Corner Flat setup Flat hold  Inputs     Inputs     Outputs    Outputs
             (ps)       (ps)       setup (ps) hold (ps)  setup (ps) hold (ps)
===== ====== ========== ========== ========== ========== ========== ==========
func  SS     +133.5     +27.5      +206.0     +132.3     +276.5     +70.5
func  FF     +336.7     +4.3       +354.0     +44.2      +564.8     +26.5
shift SS     +4,427.5   +27.5      +4,618.0   +132.3     +9,100.5   +70.5
shift FF     +4,630.7   +4.3       +4,766.1   +44.2      +9,388.8   +26.5
===== ====== ========== ========== ========== ========== ========== ==========

The inputs and outputs are the slice's. The flat worst paths are the top's
own: ``mem_ready`` into the scheduler at SS, and ``scan_in[1]`` into the
steering registers at FF. In flat timing the top's port delays count from the
mean clock arrival over the registers of both levels, so port paths differ
from the top's own timing. The boundary paths run between registers and do
not depend on that reference.

.. code-block:: text

   whole design       setup   0.1335 ns  mem_ready -> u_scheduler.eligible_mem[5]$_SDFF_PP0_/D
   boundary input     setup   0.2060 ns  u_slice_4/scan_in  scan_lockup_4/CLK -> u_slice_4/u_drain.entry[1].data[257]$_DFF_P_/SI
   boundary output    hold    0.0265 ns  u_slice_3/ob_data  u_slice_3/u_drain.ob_data[228]$_DFF_P_/CLK -> u_station_1.g_slice[1].u_outbound.low_data[228]$_DFF_P_/D
   negative boundary slack: none

On the views of run 012 the same run found boundary setup +158.5 ps and
boundary hold +19.8 ps, so these figures move by up to 50 ps from one top
run to the next.

Paths inside one level lose nothing in flat timing here. Inside every slice
instance the worst setup path is +212.7 ps at SS and the worst hold path
+8.1 ps at FF, exactly as in the slice alone. The slice's tree and parasitics
are the same in both, and so is the common clock path of any path inside it.

Per-port slack before the rebudget
----------------------------------

The ten ports with the least slack, each at its worst bit and context over
both modes. All ten are hold at FF. Setup at SS is given beside them.

=============== ====== ========== ========= ===============================
Port            Dir.   Hold FF    Context   Setup SS (ps, context)
                       (ps)
=============== ====== ========== ========= ===============================
ob_data         output +26.5      u_slice_3 +564.0 (u_slice_6)
ob_sig          output +29.3      u_slice_4 +689.3 (u_slice_6)
ob_addr         output +31.4      u_slice_4 +352.9 (u_slice_6)
ib_credit       output +42.1      u_slice_5 +825.9 (u_slice_6)
ob_port         output +43.4      u_slice_5 +787.2 (u_slice_6)
ob_req          output +44.0      u_slice_1 +684.7 (u_slice_5)
ib_data         input  +44.2      u_slice_6 +623.1 (u_slice_7)
st_flush_done   output +51.4      u_slice_3 +670.5 (u_slice_7)
st_init_busy    output +51.5      u_slice_4 +630.7 (u_slice_7)
ob_beat         output +52.4      u_slice_5 +441.9 (u_slice_6)
=============== ====== ========== ========= ===============================

The least setup slack is on ``scan_in`` (+206.0 ps, u_slice_4),
``rst_core_n`` (+217.2 ps, u_slice_6) and ``scan_out`` (+276.5 ps,
u_slice_7). ``scan_en`` is held by case analysis in both modes, so no path
crosses it.

Proposed rebudget
-----------------

For each bit, the top's side needs the port's delay less what the slice alone
spares beyond the bit's worst flat slack over the eight contexts (func, SS).
Each port's delay becomes what its worst bit needs, rounded up to 5 ps, and
the slice gets the rest of the 1,176 ps. The slice's slack alone at the new
delay is then about the worst flat slack, which is positive for every port.
The table was ``runs/flat/rebudget.csv``, written by
``scripts/flat_budget.py``. Run 019 replaced this proposal by one that
splits each port's flat slack evenly between the two sides.

=============== ====== ====== ========= ========= ======== ======= ===========
Port            Dir.   Now    Top needs Context   Proposed Slice   Slice slack
                       (ps)   (ps)                (ps)     (ps)    after (ps)
=============== ====== ====== ========= ========= ======== ======= ===========
ib_valid        input  588    241.1     u_slice_6 245      931     +698.0
ib_beat         input  588    241.3     u_slice_6 245      931     +695.8
ib_data         input  588    303.2     u_slice_7 305      871     +614.7
ib_addr         input  588    293.0     u_slice_6 295      881     +646.1
ib_sig          input  588    256.5     u_slice_6 260      916     +680.8
ib_credit       output 588    124.2     u_slice_6 125      1,051   +825.1
ob_req          output 588    256.2     u_slice_5 260      916     +680.9
ob_gnt          input  588    256.1     u_slice_6 260      916     +672.0
ob_valid        output 588    448.6     u_slice_6 450      726     +480.2
ob_beat         output 588    504.8     u_slice_6 505      671     +441.7
ob_port         output 588    138.6     u_slice_6 140      1,036   +785.8
ob_data         output 588    352.7     u_slice_6 355      821     +522.3
ob_addr         output 588    586.9     u_slice_6 590      586     +292.5
ob_sig          output 588    247.5     u_slice_6 250      926     +663.7
ob_accept       input  588    308.9     u_slice_4 310      866     +617.5
fb_valid        input  588    260.7     u_slice_7 265      911     +673.1
fb_sig          input  588    365.8     u_slice_6 370      806     +569.6
fb_used         input  588    338.0     u_slice_6 340      836     +602.9
fb_credit       output 588    237.3     u_slice_3 240      936     +699.1
cfg_predict_en  input  588    353.4     u_slice_3 355      821     +588.7
cfg_dead_thresh input  588    397.0     u_slice_7 400      776     +540.2
cfg_flush       input  588    399.3     u_slice_7 400      776     +544.2
st_init_busy    output 588    292.7     u_slice_7 295      881     +628.4
st_flush_done   output 588    255.7     u_slice_7 260      916     +666.2
rst_core_n      input  588    591.4     u_slice_6 595      581     +213.6
scan_en         input  588    no path             588      588
scan_in         input  588    756.4     u_slice_4 760      416     +181.3
scan_out        output 588    647.5     u_slice_7 650      526     +274.0
=============== ====== ====== ========= ========= ======== ======= ===========

Most ports are registered on both sides a short wire apart, so the top needs
125 to 400 ps of its 588 ps and the slice can take the rest. The worst
context is mostly in pair 3 (u_slice_6 and u_slice_7), whose slices are
clocked about 29 ps after those of pair 0 (684 against 655 ps late arrival at
SS). Five ports need 500 ps or more:

* ``ob_addr`` (587 ps) and ``ob_beat`` (505 ps) leave pair 3 late and end on
  the station's outbound stage, ``ob_beat`` on the enable of its clock gate,
  which is due before the gate's clock edge.
* ``rst_core_n`` needs 591 ps, since one synchronizer at the top reaches all
  eight slices along the spine. The slice alone keeps 214 ps at 595.
* ``scan_out`` needs 648 ps to reach the south column (about 1,000 um from
  u_slice_7).
* ``scan_in`` needs 756 ps. The lockup latch ahead of each slice launches on
  the falling edge, half a period late, and the scan input keeps its setup
  check in functional mode. The slice alone keeps 181 ps at 760.

The minimum delays stay at 0. Every boundary hold check has 26.5 ps or more
at FF, and the slice alone at least 10.0 ps. The budget file is not changed
here. Once a budget is chosen, the slice is closed against it and the
per-port slack after goes into the record of that run.

Checks of the check
-------------------

``make flat-timing-bad`` gives u_slice_7 two edited copies of the slice's
SPEF, and both sessions fail as they must:

.. code-block:: text

   flat: FAIL 2 boundary checks with negative slack
   func,ss,u_slice_7,ib_data,input,hold,-0.0058,...ib_data[134]$_DFF_P_/CLK,u_slice_7/u_inq.in_data[134]$_DFF_P_/D
   func,ss,u_slice_7,scan_out,output,setup,-0.1194,...high_data[250]$_DFF_P_/CLK,u_queue_llc.port_payload[451]$_DFF_P_/SI
   flat: FAIL 2464 unannotated nets with loads (u_slice_7/_5495_/Y u_slice_7/_5499_/Y ...), 0 partially annotated

The first copy has every resistance and capacitance tripled, the second every
tenth net left out. A missing view also fails the run.

Not checked
-----------

* The slice views of run 008 are older than the slice RTL of this commit, and
  the top is still being changed. The flat run and the proposal must be
  repeated on the views that are signed off.
* TT, crosstalk and any corner with other extraction rules are not run.
* The top's margin on the proposed delays is only the rounding to 5 ps, less
  than the change between the last two top runs. A later change at the top
  can eat it.
* The split between the levels takes the slice alone as the reference, with
  its driving cell and load at the ports. OpenROAD times the slice alone's
  outputs 21 to 27 ps better than the router, in setup and hold alike, and
  its inputs within 0.4 ps. The cause was not found. The split uses the
  router on both sides, as the slice flow that closes against it does.
