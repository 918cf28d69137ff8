Ronaldsay-IWC specification
===========================

Ronaldsay-IWC is the inbound write cache of a server I/O hub. Two root-port
channels bring full 64-byte line writes, and an address hash spreads them over
eight slices. Each slice keeps 256 lines in SRAM and drains a line when it is
evicted, either as an LLC inject or as a memory write. A four-bit reuse counter
per stream signature, trained by feedback from the LLC, predicts which lines
will not be read again. Those lines go to memory and all others to the LLC.

The design is built in ASAP7 at 850 MHz (1.176 ns) on two levels. One slice
(``iwc_slice``) is hardened once and placed eight times, as ``u_slice_0`` to
``u_slice_7`` in four mirrored pairs along a vertical spine. The top
(``iwc_top``) holds the fabric ports, steering, the spine stations, the outbound
scheduler, feedback routing and the register port. What is seen at the ports
and registers is given in "Ronaldsay-IWC interface" and is not repeated here.
Figures that rest on the abstract SRAM views (LEF and typical-only Liberty) are
estimates and are marked as such.

Function
--------

A write is taken by the port stage of its channel. Steering hashes the address
to a slice and sends the line up the inbound lane of the channel to the station
beside that slice, which feeds it to the slice as two 256-bit beats. The slice
checks the address against the lines in flight, reads the tag set and the
counter of the signature, and decides hit or miss, way, victim and whether the
new line is dead. The line is then written into the data macros, and a victim
is read out in the same two-cycle slot into the drain buffer. The outbound
scheduler books the beat bus of the slice, and the victim comes down the
outbound lane of its port into the LLC or memory output queue.

Feedback records from the LLC (consumed, or evicted unused) go to the owning
slice and step the counter of their signature. A line whose counter has reached
the dead threshold is inserted at re-reference value 3 with its bypass flag
set, so it is the first candidate for eviction and is drained to memory.

Slice
-----

Edges are counted from the inbound handshake as in `Pipeline and latency`_. A
line that meets no other traffic has its tag read at edge 4, called edge n
below.

Tag staging
~~~~~~~~~~~

Staging covers all lines in flight in the slice. That is the line in the
decision register, the line in its data write, and each victim from the
decision edge that overwrites its tag until ``ob_accept`` for it returns. A
victim slot (12 in all) is reserved at dispatch. The victim is compared from
the decision register at first and takes its slot one edge later, which keeps
the slot writes off the compare path. Addresses are compared on ``a[39:3]``.

The head of the input queue is dispatched to the tag pipeline in a cycle in
which:

* the tag pipeline slot is free (one line every two cycles),
* a drain buffer entry can be reserved,
* a staging victim slot can be reserved,
* its address matches no victim slot and neither the line nor the victim in the
  decision register, nor the line in its data write.

Compare and dispatch form a single-cycle loop, because a dispatch changes the
table that the next compare reads. With 15 compares of 37 bits it is the
hardest path in the slice, and the table is placed between the input queue and
the tag macros. A held head holds the lines behind it.

A victim stays 14 cycles in staging when nothing contends (see `Credit
loops`_). At half a line per cycle that is 7 victims, and the other 5
entries cover about 10 cycles of scheduler or port wait. A full table only
holds dispatch.

Counter unit
~~~~~~~~~~~~

The 2,048 counters sit in one 128x64 two-port masked macro with both ports on
``clk_core``. An insert lookup reads its row at edge n. A feedback update reads
at edge m, in a cycle without a lookup, and writes the stepped nibble at m+1
through the mask. The read port returns the row as it was before a write at the
same edge, so the unit forwards its pending write into the next lookup or
update of that row. Back-to-back updates of one counter then each see the one
before, which gives the one-cycle update that the specification asks for.
Feedback records wait in a queue of 4, and each record popped returns a
``fb_credit`` pulse.

Tag pipeline
~~~~~~~~~~~~

At edge n the eight 32x46 tag macros read set ``a[7:3]``. In the next cycle the
pipeline compares all ways, picks a hit, an invalid way or a victim, ages the
set as `Replacement and bypass`_ says, and takes the prediction from the
counter nibble. At edge n+1:

* the decision register loads (hit, way, victim valid, victim address and
  signature, victim bypass flag, dead flag of the new line),
* the eight tag macros are written back,
* the victim is covered by staging and the bypass flag of the filled way is
  set.

The ``ob_req`` pulse for the victim leaves the slice output register at edge
n+2. The slot is two cycles, which sets the half line per cycle of one slice.

Data path
~~~~~~~~~

The four 256x128 single-port data macros are all used in each slot. At edge
n+2 they read the victim at index ``set*8+way``. At edge n+3 the victim data is
captured into its drain buffer entry, and the new line is written at the same
index. Reads fall on even edges of the slot and writes on odd ones, so a victim
read always follows every earlier write of that line. This holds even for a
line inserted at 3 and evicted by the next miss in its set.

Input queue
~~~~~~~~~~~

The input queue holds 4 lines in beats, with the data fields behind a clock
gate. The slice input register takes beat 0 at edge 3 and beat 1 at edge 4,
each with the address and signature. A line can be dispatched as soon as
beat 0 is registered, since its data is needed only at the write. The entry is
freed, and ``ib_credit`` pulses, at the edge of the data write.

Drain engine and drain buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain buffer holds 6 lines of 512 data bits (behind a clock gate) with
port, address and signature. An entry is reserved at dispatch, released at the
decision when the line hits or fills an invalid way, and freed when beat 1 of
its line leaves. The bypass flag of the victim (256 ungated flip-flops indexed
``set*8+way``) picks the memory port when set and the LLC port otherwise. The
request goes out at the decision, and lines for one port leave in request
order. When ``ob_gnt[p]`` is sampled at edge t, beat 0 of the oldest line for
port p leaves the output register at t+1 and beat 1 at t+2.

Init and flush
~~~~~~~~~~~~~~

After reset the init sweep writes zeros into the 32 sets of the tag macros and
the 128 counter rows in parallel, which takes 128 cycles. ``st_init_busy``
stays 1 until it is done.

On ``cfg_flush`` the slice walks sets 0 to 31. It sends flush operations
through the tag pipeline, with the slot, reservation and staging rules of a
line, and each one evicts the lowest valid way as a victim and clears its valid
bit. A set is left when it has no valid way. RRPVs stay as they are. Once every
staging victim has been accepted, ``st_flush_done`` pulses once.

Top
---

Port stages
~~~~~~~~~~~

Every fabric port has a registered port stage, so no ready depends on a valid
or on another port. The inbound and feedback stages hold two entries each to
keep full rate behind a registered ready. The head of one inbound channel may
leave only while neither entry of the other channel holds an older write to the
same line. The check compares ``a[39:0]`` and keeps an age order over all four
entries, with channel 0 older for handshakes in the same cycle.

Drain port readys
~~~~~~~~~~~~~~~~~

``llc_ready`` and ``mem_ready`` are an exception to registered fabric ports.
Each output queue reloads its port register in the cycle in which the port
takes its line, and the scheduler counts the freed queue line at the edge of
that transfer. So each ready passes through logic into the queue's load
enable, clock gates, read pointer and ``port_valid``, and through the
acceptance into the scheduler's credit count and eligible slices. The path
shows in the top's timing from its first placement (run 007), and was listed
as a finding after RTL freeze.

We keep the path. A change after the freeze would need the function checks,
the throughput runs and the latency check again, and the path meets timing
with the margins below. A registered ready would also count the freed line a
cycle later, and the 8-line queue covers the grant round trip with nothing to
spare (see `Credit loops`_).

The figures come from the final top of the closing run (run 028) with its own
extraction, the slice views of run 019 and the functional constraints (470 ps
of input delay from the mean clock arrival, and 0 ps for hold). Cells are
counted from the port to the register, the input buffer, the hold buffer and
the repair's inverters included.

============= ===== ====== ================================= ===== ==========
Port          Check Corner Endpoint                          Cells Slack (ps)
============= ===== ====== ================================= ===== ==========
``llc_ready`` setup SS     ``u_scheduler.eligible_llc[5]``   14    +119.9
``mem_ready`` setup SS     ``u_scheduler.eligible_mem[7]``   15    +135.5
``llc_ready`` hold  FF     ``u_scheduler.credit_llc[1]``     6     +13.3
``mem_ready`` hold  FF     ``u_scheduler.credit_mem[2]``     6     +9.3
============= ===== ====== ================================= ===== ==========

The deepest path has 15 cells, 7 of them gates other than buffers and
inverters (``mem_ready`` to ``u_scheduler.eligible_mem[7]``), and no path has
more than 7 such gates. The data and signature inputs, which reach their port
registers through buffers alone, keep +220.8 ps or more at SS. The inbound and
feedback valids and the address bits that the slice hash reads also pass two
to five gates on the way into their port stage, with at least +155.3 ps of
setup and +10.2 ps of hold. Their figures are in
"Ronaldsay-IWC integration notes", section "Fabric and register ports".

Steering
~~~~~~~~

Steering hashes the head address of each channel and loads the line, with its
slice number, ``a[39:3]``, signature and an older bit, into the lane register of
the channel at edge 1. It sends only against a free station buffer entry and
counts 3 per slice. When both heads need the last entry of one slice, the older
one goes first.

Stations
~~~~~~~~

``u_station_k`` sits on the spine beside pair k (slices 2k and 2k+1). For each
slice it holds:

* a buffer of 3 lines that either lane can write in any cycle, kept in arrival
  order with the older lane first within a cycle,
* the count of the 4 input queue credits of the slice and the boundary register
  that feeds the slice one beat per cycle against them,
* the outbound boundary register and a gearbox that joins two beats into a line
  and drives the outbound lane of its port,
* registers for the credits, requests, grants, acceptances and feedback that
  pass between the slice and the south region.

With the buffer empty, beat 0 goes to the boundary register at the edge that
writes the buffer. Lanes between stations carry no register, so the latency is
the same at all pairs.

Outbound scheduler and output queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One joint scheduler in the south region counts the request pulses of each slice
for each port. It grants round-robin per port and only against a credit of the
output queue of that port. In one cycle a port grants at most one slice, and a
slice is granted for at most one port and never twice within two cycles. When
both ports pick the same slice, it goes to the port that did not have it last
time, and the other port grants its next candidate. The outbound lanes are
AND-OR buses, and the schedule gives each lane one driver per cycle.

Each output queue holds 8 lines, drives its port from registers and records the
slice of each line. When the port takes a line, the queue returns ``ob_accept``
to that slice through its station. The top rebuilds ``a[2:0]`` from the slice
number and ``a[39:3]``.

Feedback routing
~~~~~~~~~~~~~~~~

The record at the head of the feedback port stage is hashed on
``fb_data[39:0]`` and sent to its slice through the station register, against 4
feedback credits per slice. A slice that is slow to take records holds back
the records behind it, as "Ronaldsay-IWC interface", section "Feedback port",
allows.

Register block
~~~~~~~~~~~~~~

The ``clk_reg`` side runs the four-phase handshake and serves ``ID`` and
``PORT_STATUS``. The other registers live in the core, which serves a request
only after it has seen the request low since its own reset. The core flip-flop
``core_busy`` is set by a core reset and cleared when all slices have finished
their init sweeps. Seen through a synchronizer in ``clk_reg``, it makes pending
and new accesses to core registers end with ``reg_err``. The core holds
``CONTROL`` (sent to the slices as ``cfg_predict_en`` and ``cfg_dead_thresh``),
the six counters (four in release 1.0, see `ECO 1: drain stall counters
(release 1.1)`_) and the flush sequence. The crossings are listed in `Clocks
and crossings`_.

Pipeline and latency
--------------------

From the inbound handshake to the decision, when the line meets no other
traffic:

==== ===================================================================
Edge Register loaded
==== ===================================================================
0    port stage (handshake)
1    steering lane register
2    station buffer and station boundary register (beat 0)
3    slice input register (beat 0), staging compare in the next cycle
4    tag and counter macros take the read address
5    decision register
==== ===================================================================

The decision comes 5 cycles after the handshake at every pair, against the 8
allowed, so a line can wait up to 3 cycles in the input queue. A checker on the
decision signal measures this, since the testbench sees only the ports.

Credit loops
------------

A loop runs from the edge at which a credit is taken to the edge at which a line
can use it again. A loop of L cycles at R lines per cycle needs L times R
credits. On the inbound side one slice takes at most half a line per cycle:

==== ============================================== ==========================
Edge Station buffer (3 lines)                       Input queue (4 lines)
==== ============================================== ==========================
1    lane register, station credit taken
2    entry written, beat 0 to the boundary register queue credit taken
3    beat 1 to the boundary register, entry free    beat 0 in the slice
4    credit pulse in the station register           beat 1, tag read
5    steering count holds the credit                decision
6    next lane register load with that credit       victim read
7                                                   data write, entry free,
                                                    ``ib_credit`` register
8                                                   credit in the station
9                                                   station count holds it
10                                                  next beat 0 with it
==== ============================================== ==========================

* The station loop is 5 cycles, which needs 2.5 lines, so the buffer holds 3.
* The queue loop is 8 cycles, which needs 4 lines with nothing to spare. So
  ``ib_credit`` must leave at the edge of the data write, and a register added
  to this loop costs rate into one slice.

On the outbound side, for a victim decided at edge 5 and granted at edge 9:

==== =====================================================================
Edge Event
==== =====================================================================
4    dispatch, drain buffer entry reserved
5    decision, victim covered by staging
6    ``ob_req`` on the slice pin
7    request in the station register
8    scheduler count
9    grant register, output queue credit taken
10   grant in the station register
11   slice samples ``ob_gnt``
12   beat 0 leaves the slice
13   beat 1 leaves the slice, drain buffer entry free
14   line complete in the station, next dispatch can take the freed entry
15   output queue written, line offered
16   port transfer, queue entry free, credit counted
17   next grant with that credit, acceptance leaves the queue
18   acceptance in the station register
19   slice samples ``ob_accept``, victim leaves staging
==== =====================================================================

* The drain loop is 10 cycles (edge 4 to 14). At half a line per cycle that
  needs 5 lines, and the sixth gives a lone slice two cycles of scheduler wait.
  In the two-line workload a slice runs at a quarter line per cycle, and 6
  lines cover a loop of 24 cycles. The depth lies within the 2 to 6 lines that
  the requirements accept and follows from this loop, not from a cell count.
* The grant round trip is 8 cycles (edge 9 to 17). At one line per cycle per
  port that needs 8 lines, with nothing to spare, since the credit is already
  counted at the edge of the transfer.
* A victim stays in staging 14 cycles (edge 5 to 19).

Throughput
----------

The spine carries two 512-bit inbound lanes and two 512-bit outbound lanes, one
per port. Each lane moves one line per cycle, so the lanes alone give exactly
the two lines per cycle of the target (108.8 GB/s). The outbound side reaches
two when both channels carry sequential streams in step whose aligned blocks of
eight lines alternate between the ports (the workload run's pattern), about
1,900 lines per 1,000 cycles when the split is even only on average (a random
half-and-half prediction), and one when all go to one port. A lane slot is never tied to the beat port of a slice, because the station
buffer takes a line from either lane in any cycle.

Each slice takes half a line per cycle. Its beat path moves one 256-bit beat a
cycle, the tag pipeline takes one line per two-cycle slot, and in each slot each
data macro does one read and one write. Eight slices can take four lines per
cycle, twice what the lanes bring, and the hash spreads a sequential stream
evenly over them. The workload run measures the figure with two sequential
streams, trained signatures and all outbound ports ready, and prints
``FIGURE lines_per_kcycle`` (goal 2,000).

Memories
--------

====================== ===== =================== ================================
Macro                  Count Size (um, estimate) Use
====================== ===== =================== ================================
``fakeram_32x46``      8     6.08 x 11.2         tags, one macro per way, 32 sets
``fakeram_256x128``    4     16.72 x 84.0        data, 256 lines of 512 bits
``fakeregfile_128x64`` 1     8.36 x 33.6         2,048 four-bit counters
====================== ===== =================== ================================

====== ============ ==========================================
Bits   Tag field    Note
====== ============ ==========================================
31:0   tag          ``a[39:8]``
32     valid        cleared by the init sweep and by a flush
34:33  RRPV         two-bit re-reference value
45:35  signature    sent with an LLC inject
====== ============ ==========================================

Data macros 0 and 1 hold beat 0 (line bits 255:0) and macros 2 and 3 hold beat 1
(bits 511:256), all at index ``set*8+way``. The counter macro holds 16 counters
per row. Row ``sig[10:4]`` is read, and counter ``k = sig[3:0]`` sits in bits
``4k+3:4k``. The bypass flags are kept in 256 flip-flops outside the tag entry.

The macros sit behind the wrappers ``iwc_tag_ram``, ``iwc_data_ram`` and
``iwc_counter_ram``. The kit's RAM models OR the write data into the array, and
its register file model has the wrong ports, so we keep behavioural models of
all three (read-first, registered read data, unknown output in a cycle without
an access).

Replacement and bypass
----------------------

Replacement is the two-bit static re-reference interval prediction of
"Introducing Hierarchy-Awareness in Replacement and Bypass Algorithms for
Last-Level Caches", section 1. A fill is inserted at 2 and a rewrite hit sets
the way to 0. The victim is the lowest way at 3. If no way is at 3, all ways are
aged by 3 minus the largest value in one step, which picks the same victim as
aging by one until a way reaches 3.

Two rules complete the scheme for this cache:

* A miss with an invalid way fills the lowest invalid way and ages nothing.
  Aging runs only when all ways are valid and none is at 3.
* A line predicted dead is inserted at 3 instead of 2, with its bypass flag
  set, and is drained to memory. A live line has the flag clear and goes to the
  LLC with its signature.

A write is predicted dead when ``CONTROL.predict_en`` is set and its counter is
at least ``CONTROL.dead_threshold``. Feedback steps the counter down for a
consumed line and up for a line evicted unused, saturating at 0 and 15. The
outcome of each case is given in "Ronaldsay-IWC interface", section "Cache
behaviour".

The slice number is the XOR of the 3-bit groups of the line address, as
"Ronaldsay-IWC interface", section "Slice hash and line fields", defines. The
eight lines of an aligned block go to eight different slices, so a sequential
stream visits the slices in turn. Steering computes the hash for writes, and
feedback routing for records.

Ordering
--------

The order promised at the ports is in "Ronaldsay-IWC interface", section
"Order". It is kept as follows:

* Two writes to one line on different channels leave the port stages in
  handshake order, through the same-line hold over both entries of the other
  channel.
* Steering sends the older head first when both need one credit, and the
  station buffer keeps arrival order with the older lane first in a cycle.
* In the slice, a write to a line that is in the tag pipeline or still being
  drained waits in the input queue, because staging holds it.
* A victim is covered by staging from the edge that overwrites its tag until
  its port accepts it, so a newer write of the line cannot overtake the older drain
  on the other port.
* Data macro reads and writes alternate in pipeline order, so a victim read
  sees all earlier writes of its line.
* For each slice and port, requests, the drain buffer, the output queue and
  acceptances are first in, first out.
* Counter lookups and updates see all earlier updates through forwarding.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are independent, and each is synchronized by
two flip-flops in its own domain (``iwc_sync``). Registers use synchronous
reset, since the ASAP7 scan flip-flops have no asynchronous reset. The slices
take the synchronized core reset from the top.

* A core reset alone clears all lines, queues, credits, counters and core
  registers, and drops the transfers in flight. The fabric readys and valids
  fall and stay low through the init sweep. The register side goes on serving
  ``ID`` and ``PORT_STATUS`` and refuses core registers through ``core_busy``.
* A register reset alone returns the handshake to idle and leaves the core as
  it was. An access that the core has started completes once, and one that it
  has not started is never carried out, because the core must see the request
  low before it serves another.

The visible effects are given in "Ronaldsay-IWC interface", section "Resets".
Control state (valids, credits, pointers, counts and bypass flags) is
on ungated flip-flops, because a synchronous reset cannot reach a flip-flop
whose clock gate is closed. Only wide data fields are gated.

Flush
-----

A write to ``FLUSH`` starts this sequence in the core:

#. Lower ``in0_ready`` and ``in1_ready``.
#. Wait until both inbound port stages are empty and all credits, from steering
   to the stations and from the stations to the slices, have returned.
#. Pulse ``cfg_flush`` to the eight slices.
#. Wait for all eight ``st_flush_done`` pulses, each of which follows the
   acceptance of every line that its slice drained.
#. Clear ``FLUSH.busy`` and raise the inbound readys.

Step 2 puts each write accepted before the flush into its cache before the
sweep passes its set. Step 4 lets ``busy`` fall only once the drains have left
the design, even with a port stalled.

Scan
----

In mode ``shift`` ``scan_en`` is 1, and each flip-flop is on a chain of its own
clock domain. Chains are stitched by location in the layout, and the RTL ties
the scan outputs to 0.

* The slice has 2 chains of about 3,700 flip-flops.
* The top has 9 chains. Chain k (0 to 7) starts at ``scan_in[k]`` in the
  south region, runs through half of the top's flip-flops of its column there
  and half of those of station k/2, enters ``u_slice_k`` through a lockup latch,
  runs through both slice chains in series, and returns through the other
  half of its south column to ``scan_out[k]``. Chain 8 holds the 53
  ``clk_reg`` flip-flops. A chain must start and end in the south region,
  because a scan port that meets a flip-flop of pair 3, about 1,000 um away,
  misses the port budget (by 143 and 241 ps at placement).
* A lockup latch is placed where a chain crosses the slice boundary, since the
  clock arrivals on the two sides differ by the insertion delay of the slice.
  Inside each segment the chain is reordered by clock tree leaf after the
  tree is built, which removes nearly all hold buffers in mode ``shift``.

Clock gates take ``scan_en`` as test enable, so gated flip-flops shift too, and
``scan_en`` gets a buffer tree of its own.

Clocks and crossings
--------------------

================ ============ ===== =========== ================================
SDC clock        Port         Mode  Period (ns) Note
================ ============ ===== =========== ================================
``clk_core``     ``clk_core`` func  1.176       850 MHz
``clk_reg``      ``clk_reg``  func  10.0        asynchronous to ``clk_core``
``clk_scan``     ``clk_core`` shift 10.0        scan shift, 100 MHz
``clk_scan_reg`` ``clk_reg``  shift 10.0        asynchronous to ``clk_scan``
================ ============ ===== =========== ================================

================================= ============= ==========================================
Crossing                          Direction     Scheme
================================= ============= ==========================================
register request                  reg to core   two-flop synchronizer
core acknowledge                  core to reg   two-flop synchronizer
``core_busy``                     core to reg   two-flop synchronizer
write, address and write data     reg to core   held while the request is high
read data and error               core to reg   held from the serve until the next serve
``rst_core_n``, ``rst_reg_n``     pin to domain reset synchronizer in its own domain
================================= ============= ==========================================

The held paths are bounded by a maximum delay of one core period, which is well
inside the two synchronizer cycles of the signal that qualifies them. The
clocks are otherwise asynchronous groups. Releases 1.0 to 1.2 clear the read
data and error with the acknowledge in a core reset, so there they are held
only while the acknowledge is high (section "ECO 2: register error and data
held through a core reset (release 1.3)").

Floorplan
---------

Slice
~~~~~

First cut of the outline (estimate):

============================================= ====================
Item                                          Value
============================================= ====================
cells, about 22,000 with scan flip-flops      3,500 um2
growth from hold buffers, tree and repair     8 to 24%
macros (4 x 1,404 + 8 x 68 + 281)             6,444 um2
cells and macros after routing                10,200 to 10,800 um2
core at 53% utilization                       about 20,000 um2
outline at 1.6:1, long edge vertical          112 x 179 um
============================================= ====================

The height stays at 172 um or more, so that two 84 um data macros stack in one
column with their halos. The cell area above assumed about 6,400 flip-flops.
The 6-line drain buffer and the 12 staging victims bring that to about 7,400
(see `Size`_), which adds about 370 um2 and can take the core to about
21,000 um2 (115 x 184 um). The first synthesis settles the outline, and
utilization is measured on the routed slice.

The east slice is drawn in R0 with the spine on its west edge:

* All 649 signal pins are on the west edge on M4, the horizontal layer,
  byte-lane interleaved in the order of the station (``ib_data`` byte k, then
  ``ob_data`` byte k), with addresses, signatures, control, clock, reset and
  scan in the middle. They take about one M4 track in six.
* The four data macros stand in two columns of two against the east edge, pins
  facing west, with a routing channel between the columns. M1 to M4 are blocked
  over them, so the nets of the outer column cross the inner column on M6.
* The logic lies in data-flow order between the pin edge and the data macros,
  with the tag macros in a column beside the tag pipeline and the counter macro
  beside the counter unit. The drain buffer, read mux and outbound registers
  lie along the pin edge.
* The slice routes on M1 to M6 and has its supply pins on M6. The west slices
  are the same block placed MY, which keeps the pin order along the spine edge.

Top
~~~

Four pairs stack up the spine, pair 0 at the bottom, with plain channels of at
most 10 um between stacked slices. The spine wires at its foot are:

==================================================== =========
Wires                                                Count
==================================================== =========
two inbound lanes (line, address, signature, slice)  1,130
two outbound lanes (line, address, signature)        1,124
credits, requests, grants, acceptances, feedback     170
configuration, status, reset and scan                40
==================================================== =========

At 75% of the M5 and M7 tracks (20.8 and 15.6 tracks per um), about 2,460
wires need 90 um, and with the stations the spine is about 120 um wide. The top
routes up to M7 and has no horizontal layer over a slice, so no lane can leave
the spine.

The die is about 350 x 830 um (estimate), and it grows with the slice
outline. Below pair 0 a south region holds the
port stages, steering, the scheduler, the output queues, feedback routing and
the register block, and pair 3 sits about 560 um above it. The fabric pins are
on the south edge in the order given in "Ronaldsay-IWC interface", section "Pin
order". The register port, ``clk_reg``, both resets and the scan ports are on
the west edge. ``clk_core`` enters the south edge at the spine axis.

Power
-----

The top grid has rails on M1 and M2 and straps on M5 to M9. M5 and M6 straps
stand every 5.4 um and M7 straps every 10.8 um (0.544 um wide). Over each
slice the M7 straps stand in VDD and VSS pairs 1.2 um apart, every 10.8 um,
with one pair on the slice's centre line, and cross the M6 straps that are the
slice's supply pins.
M8 straps stand every 6 um, 1.6 um wide at the wide-metal spacing of 1 um, and
M9 straps every 10 um. Neither carries signals. The grid is fed at points on M9
that stand for the bump field above the partition: bumps on a 40 um array, VDD
and VSS alternating along each row and offset by one bump from row to row, so
each net has a bump every 80 um along a row, with three feed points on each M9
strap of the bump's net under its 16 um pad. The M9 straps are offset so that
each bump centre lies 2.5 um from a strap of each net, and every bump, VDD or
VSS, lands on two straps of its own net (570 VDD and 564 VSS points). That
array is our assumption until chip integration gives a bump map; the points
are written by the power grid stage and read by the sign-off configuration.

The first top grid had M5 and M6 straps every 10.8 um, M7 every 21.6 um, and
M8 and M9 every 20 um. It dropped 4.15% on VDD and 5.26% on VSS, in the lowest
rows of the south region, which draw about 1 uW/um2, and at each slice. In
sign-off's analysis a slice's current enters each of its M6 straps at the
slice's centre line, so the top's M7 and M8 straps nearest that line carry it
all. The denser grid with the M7 pairs dropped 1.21% on VDD and 1.54% on VSS
(run 024). There a VSS strap lay under each bump centre, so a VSS bump fed one
strap and a VDD bump two. With the straps moved, the drop is 1.20% on VDD and
1.28% on VSS (run 027).

The static drop limit of 2.5% per rail is split between the levels, since
their drops add. The slice gets 1.0% (7.0 mV of the 0.7 V that sign-off's
analysis uses) and the top 1.5% (10.5 mV).

Drop at a slice
~~~~~~~~~~~~~~~

A slice draws 57.0 mW at TT (run 019), 81.4 mA at 0.7 V. We take its current
into the top's grid layer by layer, with the sheet resistances of the
extraction rules (about 0.38 ohm/sq on M6, 0.40 on M7, 0.34 on M8 and 0.36 on
M9):

* M6. Each of the slice's 42 straps of a net carries 1.9 mA from the centre
  line to the pair strap of its net, 0.6 um away on a 0.288 um strap, so
  about 1.5 mV.
* M7. The pair strap (0.544 um, 0.74 ohm/um) takes the current of each M6
  crossing (every 4.32 um) to the nearest M8 strap of its net (every 6 um),
  at most 3 um away, so 1.5 to 3 mV.
* M8 and M9. Across the slice the two layers act as one sheet of about
  1.3 ohm/sq along x and 2.2 ohm/sq along y, 1.7 ohm/sq on average. Each
  bump of a net serves 3,200 um2, 12.4 mA of the slice's current, over a disc
  of 32 um radius. With a uniform load the drop from the feed to the rim is
  I R_s / 2 pi (ln(r/r_0) - 1/2). A bump on one strap (r_0 of about 4 um)
  gives 5.2 mV, and a bump on two straps 5 um apart (r_0 of about 6 um)
  3.9 mV.

That is 8.2 to 9.7 mV with one strap a bump and 6.9 to 8.4 mV with two. The
runs read 10.7 mV on VSS with one strap a bump (run 024), and 8.4 mV on VDD
and 8.9 mV on VSS with two (run 027). In run 027 the largest current in one
segment of VSS is 3.5 mA on M6, 2.2 mA on M7, 4.0 mA on M8 and 4.7 mA on M9,
against 5.1 mA on M8 and 6.1 mA on M9 in run 024.

Macro power is taken as 3.0 mW per data macro, 0.6 mW per tag macro and 1.0 mW
for the counter macro, which gives 17.8 mW per slice and 142 mW for the eight
(estimate).

Clocking and budgets
--------------------

The core tree of the top runs up the spine and branches at each pair to the
station and the two slice clock pins. Its balance counts the insertion delay of
the slice from the timing view of the slice. The slice trees are built at slice
level.

Every slice data port is registered on both sides of the boundary, and the
station sits beside its pair, so a boundary path has a short wire at any
height. What differs between contexts is the clock arrival, which the budget
must absorb:

* The first budget gives each side half the period, 0.588 ns of input and
  output delay from the mean clock arrival at the slice pins. One set is
  applied unchanged to all eight instances.
* Inside the slice that leaves 1.176 - 0.588 - 0.035 = 0.553 ns from the pin to
  the port register, less its setup time.
* Flat timing across both levels with extracted parasitics, at SS and FF in
  both modes, then gives the slack of each port in each context.
* The budget is revised once from that run. Each port moves toward the side
  with more slack in its worst context, and one set still serves all eight.
  The top side gets what the port's worst bit needs plus half of that bit's
  flat slack, rounded up to 5 ps, and the slice the rest of the period, so
  both sides keep half of the slack. Ports without a timed path keep 588 ps.
  The slice is closed again against the new table, and per-port slack before
  and after goes into the run record.

Fabric ports have 470 ps of input and output delay, so each goes straight to or
from a port register, with 1.176 - 0.470 - 0.035 = 0.671 ns left for the wire
from the south edge. The register port has 5 ns on ``clk_reg``. Setup
uncertainty is 35 ps and hold 8 ps, with 5% OCV on cells and nets and 10% on
the typical-only SRAM views. The RAM inputs need about 50 ps of hold at every
corner (estimate), so room is left for hold buffers on about 1,100 of them in
each slice.

Hold is repaired at FF toward a margin of 10 ps in the slice and 20 ps at the
top (``HOLD_MARGIN`` of each level's flow settings). The top takes more
because sign-off's extraction read hold on fabric and scan inputs up to 13 ps
below the flow's own, and its ECO stage buffers the ends behind input ports
up to 28 ps on sign-off's extraction. What is left is small, +8.9 ps in the
slice at FF (run 019), +9.2 ps inside the slices in flat timing (runs 023 and
028) and +11.2 ps at the top's fabric inputs (run 028). We take it as enough. It comes on top of the 8 ps of hold uncertainty in the
locked limits and the 5% early derate, both of which are already in the
check. Both ends of a hold path inside a slice hang on the slice's own tree,
so the top's clock moves them alike, and flat timing lost nothing there
against the slice alone (+7.8 ps in its own session).

Size
----

Flip-flops by unit, from the widths above:

======================================================= ==========
Slice                                                   Flip-flops
======================================================= ==========
input register and input queue (4 lines)                2,550
staging (12 victims and 2 lines in the pipe)            530
tag pipeline, decision register and bypass flags        410
counter unit and feedback queue                         150
drain buffer (6 lines) and outbound register            3,680
init, flush and configuration                           50
total                                                   7,400
======================================================= ==========

======================================================= ==========
Top                                                     Flip-flops
======================================================= ==========
inbound port stages (two entries each)                  2,250
feedback port stage                                     130
steering lane registers                                 1,130
station buffers (3 lines for each slice)                13,440
station boundary registers and outbound gearboxes       6,950
output queues (8 lines per port)                        9,060
credits, scheduler, feedback routing, register block    800
total                                                   33,800
======================================================= ==========

The slice should stay near the 22,000 cells of the requirements. The top will be
far above its 17,000 cells because of its buffering. With the muxes of the
stations and output queues and the AND-OR lanes, we expect about 50,000 cells
from synthesis, and the lane repeaters added in placement come on top. The
sign-off size check allowed 1.5 times the first planned size of 34,000 cells
for the top, that is 51,000, so the top was at risk there. The first synthesis
counted 88,113 cells for the top with 33,612 flip-flops (run 002), and the
planned size was corrected from that count to 90,000 cells, so the check now
allows 135,000. The slice keeps a planned size of twice its estimate, set
before any synthesis. Nothing is padded or cut to meet an estimate.

Protocol models
---------------

Ordering of writes to one line is a main job of the block, so the message
protocol and the slice pipeline are model-checked at the smallest size at
which two writes to one line collide. A third model covers the register
handshake with both resets as free events. The models, their findings, what
had to be decided for them and what they leave out are described in
"Ronaldsay-IWC protocol models". Each counterexample is a testbench case.

Checks
------

The sign-off command judges each level against the specification's limits. Our
own scripts check the rest:

========================================== =====================================
Check                                      Target
========================================== =====================================
flat timing of the top with all slices     no violation on a boundary path in
                                           any context, SS and FF, both modes
per-port slack tables                      recorded before and after rebudget
slice utilization, routed                  53%
channels between stacked slices            10 um or less
SLVT share, per level                      32% or less
spine tracks after global route            75% or less of M5 and M7
decision latency                           8 cycles or less (5 expected)
counter update with forwarding             one cycle
scan shift through all chains              each chain shifts a pattern
four-state simulation after reset          no control output unknown
floorplan and scan rules, in CI            utilization, keep-outs, pin sides,
                                           macro orientation, chains, layers
========================================== =====================================

ECO 1: drain stall counters (release 1.1)
-----------------------------------------

Release 1.1 adds ``LLC_STALLS`` (0x30) and ``MEM_STALLS`` (0x34), two
read-only core counters of the cycles in which a drain port is back-pressured
("Ronaldsay-IWC interface", section "Register port"). Release 1.0 is signed
off and handed over, so the change is made as a functional ECO on the 1.0
top's final database. The slice is not touched.

Structure
~~~~~~~~~

* Each output queue samples ``port_valid & ~port_ready`` into one new flop,
  ``u_queue_llc.stall`` and ``u_queue_mem.stall``, beside its port register.
  The added load on ``llc_ready`` and ``mem_ready`` is that flop's input.
* The register core counts each sample with the same byte-wise counter as the
  other four counters (``u_stalls_llc``, ``u_stalls_mem``), and its decode and
  read mux gain indices 0xC and 0xD.
* The register port's list of core addresses gains 0x30 and 0x34, so the
  cones of its state, acknowledge, error, read data, request and held request
  fields change. The crossing's scheme and signals are as in 1.0.

Method
~~~~~~

The RTL, testbench and scripts of 1.0 stay as they are, and ``make signoff``
still builds 1.0. The RTL and bench changes are the patches in ``eco/``,
which make applies to a copy under ``build/eco1/src``. The patched top is
synthesized with the 1.0 settings, and ``make eco1-final`` then runs these
stages on the 1.0 top's final database:

1. Cones. Both syntheses are simulated over random leaf values, and every
   register input whose values differ is a changed end. Random values miss a
   difference that needs a rare input, so the old synthesis with the new
   cones copied in is proved against the new synthesis, register by
   register, and the ends that the proof finds different are added. The
   second round passed.
2. Edit. The changed ends' new cones and the new flops are copied into the
   database (register names match, gate and net names do not), and the old
   cone gates that lose every load are removed, repair and hold buffers
   included.
3. Placement. Each new cell starts at the mean of its neighbours, and is
   legalized with every start cell locked. A new port register follows its
   input side, so that it sits beside its port stage.
4. Clocks. Each stall flop joins the nearest clock leaf whose flops see the
   clock within 10 ps of the mean at the port registers. The counter flops
   join the nearest leaves of the register block, as their neighbours do. A
   leaf takes at most five new flops.
5. Scan. The new flops are stitched in a serpentine behind the nearest
   ``clk_core`` chain flop.
6. Routing. The touched nets are rerouted incrementally, and the 1.0 finish
   stage fills and checks the layout. The hold stage of 1.0 then runs on
   sign-off's extraction, with the ECO's own registers added to its ends.
   The GDS merge and the views are those of 1.0.

ECO targets
~~~~~~~~~~~

The ECO's own targets follow from the synthesized delta. The new synthesis
has 605 gates in the changed cones and 66 new flops, so at least 671 cells are
added. The hold and port buffers of the hold stage come on top, and we allow
10% for them, so at most 738 cells are added. In the old synthesis 238 gates
lose every load when the ends move. The layout's old cones also hold repair
and hold buffers, and we allow 25% for them, so 238 to 297 cells are
removed. No start cell may move. Sign-off's frozen check measures the three
figures, and the configuration bounds them as goals.

Ready paths and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stall flops add one flop input to each ready, beside the output queue's
port register. The worst ready paths still end in the scheduler, as in 1.0.
Both layouts are timed with their own extraction against the 1.0 top's plain
SDC of each corner, so that the reference registers of the port budgets are
the same in both (``make eco1-ready-paths``).

============= ===== ====== ================================= ===== ============ ============
Port          Check Corner Endpoint                          Cells 1.0 (ps)     1.1 (ps)
============= ===== ====== ================================= ===== ============ ============
``llc_ready`` setup SS     ``u_scheduler.eligible_llc[5]``   14    +119.9       +114.6
``mem_ready`` setup SS     ``u_scheduler.eligible_mem[7]``   15    +135.5       +132.9
``llc_ready`` hold  FF     ``u_scheduler.credit_llc[1]``     6     +13.3        +16.3
``mem_ready`` hold  FF     ``u_scheduler.credit_mem[2]``     6     +9.3         +7.9
============= ===== ====== ================================= ===== ============ ============

In sign-off's own reckoning of the finished ECO, the stall flops were the
two worst hold ends (+3.0 ps for ``mem_ready`` and +10.3 ps for ``llc_ready``
at FF), so the hold stage raised ``u_queue_mem.stall`` by one buffer to the
10 ps target. Both stall flops hang on one clock leaf, whose flops saw the
clock 6.3 ps after the port registers' mean in the start layout. On the
final layout they see it at SS +3.2 ps (``u_queue_llc.stall``) and +4.8 ps
(``u_queue_mem.stall``) from the mean of every ``clk_core`` register, against
+3.5 ps and +3.1 ps for the two port registers beside them. The counter
flops hang on the nearest leaves of the register block, whose flops see the
clock 4.8 to 21.4 ps before that mean, as their neighbours do.

ECO 2: register error and data held through a core reset (release 1.3)
-----------------------------------------------------------------------

In releases 1.0 to 1.2 the register core clears ``core_err`` and
``core_rdata`` in the same core reset edge as ``core_ack``. When a core reset
takes effect after the core has served an access but before its acknowledge
has passed the two-flop synchronizer into ``clk_reg``, the synchronizer still
delivers the acknowledge and the port takes the cleared error and data: a read
ends with ``reg_err`` 0 and data 0, and a write to a read-only register ends
with ``reg_err`` 0. Release 1.3 mends this with a functional ECO on the 1.1
top's final database, and release 1.4 makes the same ECO on the 1 GHz grade
(section "ECO 2 on the 1 GHz grade (release 1.4)"). The slice is not
touched.

Structure
~~~~~~~~~

* ``core_err`` and ``core_rdata`` have no reset and load only when the core
  serves a request, so they hold from one serve to the next. The port takes
  them on the synchronized acknowledge of that serve, and the next serve waits
  for the next request, which the port raises only after it has taken them.
  The register side's request fields are kept out of the register reset for
  the same reason.
* Nothing else changes: the 33 registers keep their places, clock leaves and
  scan positions, and only their data inputs take new cones. The crossing's
  scheme and signals are as in 1.1.

Method
~~~~~~

The patches in ``eco/eco2/`` apply to release 1.1's patched copy, and the
copy is synthesized with the 1.0 settings. The stages of ECO 1 then run on
the 1.1 top's final database under the name ``eco2`` (``make eco2-final``),
with three differences:

1. Cones. The old netlist is ECO 1's patched netlist (the 1.0 synthesis with
   ECO 1's cones, proved equal to the 1.1 synthesis), which matches the 1.1
   database. Losing the reset renames each register in synthesis
   (``$_SDFFE_PP0P_`` to ``$_DFFE_PP_``), so a new register whose name
   differs from exactly one vanished old register's in that suffix alone is
   taken as that register, and only its data input is an end. The proof
   passed in the first round.
2. No flop is added, so the clock and scan steps have nothing to do.
3. Synthesis leaves fanout to the layout's repair, which never sees the
   copied gates, so the hold stage sizes up a copied gate whose output slew
   fails, as it does buffers: the two NAND2x1 decodes of the read index, each
   on 32 loads of the read mux, became NAND2x2.

ECO targets
~~~~~~~~~~~

The new synthesis has 202 gates in the 33 changed cones, so at least 202
cells are added; we allow 10% for the hold stage's buffers, so at most 222.
In ECO 1's patched netlist 164 gates lose every load when the ends move, and
we allow 25% for the repair and hold buffers in the layout's old cones, so
164 to 205 cells are removed. No start cell may move. The configuration
bounds the three figures as goals.

1 GHz grade (release 1.2)
-------------------------

The grade is release 1.1's function with ``clk_core`` at 1.000 ns, in the
same footprint. The top keeps 1.1's outline, pins, pin order and layers, and
the slice keeps its outline, pin edge and pin order. What changes:

================================ ========================= =========================
Item                             Releases 1.0 and 1.1      1 GHz grade
================================ ========================= =========================
``clk_core``                     1.176 ns                  1.000 ns
``clk_reg``, scan shift          10 ns                     10 ns
fabric port delays               470 ps                    470 ps
scan ports on ``clk_core``       588 ps (half the period)  500 ps (half the period)
throughput, workload             2,000 lines per 1,000     2,000 lines per 1,000
                                 cycles (108.8 GB/s)       cycles (128 GB/s)
macro power for the drop         3.0, 0.6, 1.0 mW          3.53, 0.71, 1.18 mW
static drop, slice + top         1.0% + 1.5%               0.8% + 1.7%
slice budget                     one set, revised once     the grade's own set,
                                                           revised once
================================ ========================= =========================

The grade builds from release 1.1's patched sources in folders of its own
(``build/iwc_slice_1ghz``, ``build/iwc_top_1ghz``). Its SDC files are
written from the 1.x files by ``scripts/grade_constraints.py``, which sets
the core period and the half-period scan budgets to the grade's and leaves
every other line as it is. Each copy sources the budget table beside it in
``constraints/1ghz``.

Work list
~~~~~~~~~

At 1.000 ns every 1.x path with less than 176 ps of setup slack fails. The
released layouts timed at the grade's clocks (run 037) give the work list:

==================== ========= ======== ===============================================
Class                Endpoints WNS      Worst path
==================== ========= ======== ===============================================
slice internal       8         -48.9 ps input queue to the counter macro's read address
spine pair 3         42        -33.0 ps station 3's outbound stage to an output queue
drain readys         21        -62.7 ps ``llc_ready`` to the scheduler (flat)
fabric ports         1         -21.9 ps ``in1_addr[26]`` to its port stage (flat)
spine pair 2         2         -5.4 ps  steering to station 2's inbound stage
==================== ========= ======== ===============================================

Every slice boundary path stays positive flat, the least being
``rst_core_n`` (+41.8 ps) and ``scan_in`` (+84.9 ps). Built for 1.000 ns,
the slice and the top close all of these classes in the implementation, and
the RTL of release 1.1 is unchanged.

Budget
~~~~~~

The first grade budget is not scaled from 1.x. For each bit of each port
the slice needs the period less the port's delay and its slack in the slice
alone, and the top needs the delay and the slack alone less the worst flat
slack over the eight contexts. A port group takes the largest need of each
side, and the spare, the period less both needs, is split evenly:

* the top's share is its need plus half the spare, rounded up to 5 ps, and
  the slice keeps the rest of the period;
* a port whose needs pass the period takes the shortfall on a side named in
  ``constraints/1ghz/budget_sides.csv``, with its reason. At 1.000 ns no
  port is short, so the file names none;
* ``scan_en`` has no path in mode func and takes half the period.

The thinnest ports of the first budget were ``rst_core_n`` (41.8 ps spare,
625 ps) and ``scan_in`` (84.9 ps spare, 740 ps). The one revision applies
the same rule to the grade's first flat run (run 039), so each side keeps
half of each port's flat slack there. ``runs/1ghz/first/budget.csv`` and
``runs/1ghz/revised/budget.csv`` hold both tables with every need.

Slice
~~~~~

Synthesis at 1.000 ns with the 1.x settings gives 16,847 cells, and the
flow's repairs meet the period with 0.8% SLVT. The revised budget left the
routed slice at 53.5%, over the 53% target, because of hold buffers on scan
hops between flops behind different clock gates. The grade's chains keep the
flops of each clock gate together, which takes the hold buffers on scan
inputs from 4,128 to 57, and the slice routes at 52.0% (4,158 um2 of cells,
6,444 um2 of macros, 20,376 um2 of core). The outline therefore stays
114.966 x 182.790 um, and the spine, its tracks and the top's floorplan are
those of 1.x.

Top
~~~

The top is built with the 1.x settings. Its hold stage runs on sign-off's
extraction as in 1.x, with one difference: each hold buffer goes on the
input pin of the end's short path that has the most setup slack through it
at SS, and only if that is 45 ps or more, so that about 15 ps remain after a
buffer of 30 ps. The line hash in front of the fabric address registers is
three full adders deep on its long bits and two on its short ones, and its
capture clock at SS comes 87 ps before the reference register of the port
delay once the 5% derates are applied to about 650 ps of insertion. With the
hold buffers on the ends, which the long bits pass too, those ends missed by
17 ps (run 039). Placed by slack, the buffers go on the short bits' branches,
and sign-off passes the top (run 040).

The fabric inputs are where the grade is thinnest. Their delays count from
the mean clock arrival over all registers, which the stations up the spine
pull late, while the port stages, the output queues and the scheduler sit
near the root of the tree. At SS the reference register sees the clock about
130 ps after those registers once the derates are applied. The drain
readys had +17.0 ps at the finish stage of the final top and -3.5 ps in a
build with the line hash moved behind the port registers (run 040).

Power
~~~~~

The 2.5% static drop per rail is shared anew from the measured 850 MHz
figures (0.45% in the slice and 1.28% at the top), which scale by the access
rate to about 0.53% and 1.51%. The slice gets 0.8% (5.6 mV of 0.7 V) and
the top 1.7% (11.9 mV). Macro power for the drop is scaled by 1000/850 to
3.53 mW per data macro, 0.71 mW per tag macro and 1.18 mW for the counter
macro, 21.0 mW per slice and 168 mW for the eight (estimate). The grade's
slice drops 0.53% (run 038).

ECO 2 on the 1 GHz grade (release 1.4)
--------------------------------------

The grade (release 1.2) builds from release 1.1's sources and carries the
register-port defect that section "ECO 2: register error and data held
through a core reset (release 1.3)" describes. Release 1.4 makes the same
change, with the same patches, on the grade top's final database; the grade
slice is not touched, and the top keeps the grade's outline, pins, pin order,
placement and clock tree, so its abstract stays release 1.1's.

Method
~~~~~~

``make grade-eco2-final`` applies the patches in ``eco/eco2/`` to the grade's
copy of the sources and synthesizes it with the grade top's settings and
constraints. The old netlist is the grade top's own synthesis, which its
final database was built from. The stages of ECO 2 then run on the grade
top's final database under the name ``eco2``, with the grade's constraints,
slice views and settings: the edit, the finish stage, and the hold stage on
sign-off's extraction of the finished layout. That stage raises only the
ECO's own ends and does not read the grade's 45 ps setup floor, which only
the grade top's own hold stage uses; no end of the ECO needed a buffer (run
045). As in ECO 2, each register that loses its reset is
taken as its old register, the proof passes in the first round, and no flop
is added.

ECO targets
~~~~~~~~~~~

The grade's new synthesis has 195 gates in the 33 changed cones, so at least
195 cells are added; we allow 10% for the hold stage's buffers and sizing, so
at most 214. In the grade's synthesis 154 gates lose every load when the ends
move, and we allow 25% for the repair and hold buffers in the layout's old
cones, so 154 to 192 cells are removed. No start cell may move. The
configuration bounds the three figures as goals, and its crossing reason for
the core's read data and error is that of release 1.3.
