Ronaldsay-IWC interface
=======================

Ronaldsay-IWC takes full-line writes from two inbound channels, holds them in
eight slices of write cache, and drains them later as LLC injects or as memory
writes. This note gives what can be seen at the top's ports and registers, and
the slice's own port list. Every number that the testbench needs is here.

Everything but the register port runs on ``clk_core`` (850 MHz, 1.176 ns). A
transfer on a valid/ready port takes place at a rising edge of ``clk_core`` at
which both ``valid`` and ``ready`` are 1.

Top ports
---------

========================= ===== ====== ==========================================
Port                      Width Dir    Function
========================= ===== ====== ==========================================
``clk_core``              1     in     core clock, 850 MHz
``rst_core_n``            1     in     core reset, active low, asynchronous at the pin
``clk_reg``               1     in     register port clock, 100 MHz, asynchronous to ``clk_core``
``rst_reg_n``             1     in     register port reset, active low, asynchronous at the pin
``in0_valid``             1     in     inbound channel 0 holds a line
``in0_ready``             1     out    channel 0 can take a line
``in0_addr``              40    in     line address
``in0_data``              512   in     line data, byte 0 in bits 7:0
``in0_sig``               11    in     stream signature
``in1_*``                              channel 1, the same as channel 0
``llc_valid``             1     out    an LLC inject is offered
``llc_ready``             1     in     the LLC takes it
``llc_addr``              40    out    line address
``llc_data``              512   out    line data
``llc_sig``               11    out    signature stored with the line
``mem_valid``             1     out    a memory write is offered
``mem_ready``             1     in     memory takes it
``mem_addr``              40    out    line address
``mem_data``              512   out    line data
``fb_valid``              1     in     a feedback record is offered
``fb_ready``              1     out    the feedback port can take it
``fb_data``               64    in     feedback record
``reg_req``               1     in     register request, level, on ``clk_reg``
``reg_ack``               1     out    register acknowledge, level
``reg_err``               1     out    the access was refused; valid while ``reg_ack`` is 1
``reg_write``             1     in     1 for a write
``reg_addr``              8     in     byte address of a 32-bit register
``reg_wdata``             32    in     write data
``reg_rdata``             32    out    read data; valid while ``reg_ack`` is 1
``scan_en``               1     in     scan shift enable; 0 in functional mode
``scan_in``               9     in     scan chain inputs
``scan_out``              9     out    scan chain outputs
========================= ===== ====== ==========================================

Addresses are line addresses: bit 0 of ``inK_addr`` selects one 64-byte line.
The outbound ports drive ``addr``, ``data`` and ``sig`` only while ``valid``
is 1; at other times they are don't-care.

Valid/ready rules
-----------------

We use the usual rules on every fabric port:

* A source that raises ``valid`` keeps it and its payload unchanged until the
  transfer. The outbound ports keep to this.
* ``ready`` may rise and fall at any time, with or without ``valid``. The
  inbound and feedback readys are registered, so no ready depends on a
  ``valid`` in the same cycle.
* ``in0_ready``, ``in1_ready`` and ``fb_ready`` are 0 and ``llc_valid`` and
  ``mem_valid`` are 0 while the core is in reset and while the init sweep runs
  after it. ``in0_ready`` and ``in1_ready`` are also 0 while a flush is in
  progress (see `Flush`_).

``llc_ready`` and ``mem_ready`` are not registered at the port. Each reaches
its output queue and the drain scheduler in the cycle of the transfer,
through up to 15 cells, at most 7 of them gates other than buffers and
inverters. Against their 470 ps of input delay they keep +119.9 ps
(``llc_ready``) and +135.5 ps (``mem_ready``) of setup at SS, and +13.3 ps and
+9.3 ps of hold at FF against 0 ps, on the final layout of run 028. The
reason is given in "Ronaldsay-IWC specification", section "Drain port
readys".

Slice hash and line fields
--------------------------

A line address ``a[39:0]`` belongs to slice

``slice = a[2:0] ^ a[5:3] ^ a[8:6] ^ ... ^ a[38:36] ^ {2'b00, a[39]}``

that is, the exclusive OR of the address's 3-bit groups from bit 0 upwards,
with the top group padded with zeros. The eight lines of an aligned block of
eight share ``a[39:3]`` and so go to eight different slices. Inside a slice the
set is ``a[7:3]`` (32 sets) and the tag is ``a[39:8]`` (32 bits). Tag, set and
slice number give back ``a[2:0]``, so the slices exchange only ``a[39:3]``.

Cache behaviour
---------------

Each slice is a write-only cache of 32 sets by 8 ways (256 lines). Each way
holds a tag, a valid bit, a two-bit re-reference prediction value (RRPV), the
stored signature and a bypass flag. Replacement is the two-bit static
re-reference interval prediction scheme of "Introducing Hierarchy-Awareness in
Replacement and Bypass Algorithms for Last-Level Caches", section 1, with the
change that a predicted-dead line is inserted at 3 instead of 2.

For each write that a slice takes, in the slice's own order:

============================ =================================================
Case                         Outcome
============================ =================================================
hit (valid way, equal tag)   data replaced, RRPV 0, signature replaced,
                             bypass flag set from the new prediction, no drain
miss, some way invalid       lowest invalid way filled, no RRPV changes, no
                             drain
miss, every way valid        victim chosen as below and drained, its way filled
============================ =================================================

The victim is the lowest way whose RRPV is 3. If no way is at 3, every way's
RRPV is raised by 3 minus the largest RRPV in the set, and the victim is the
lowest way that then reads 3. A filled way gets the new tag, valid, the new
signature, RRPV 2 and bypass flag 0 when the line is predicted live, or RRPV 3
and bypass flag 1 when it is predicted dead.

Prediction and training
~~~~~~~~~~~~~~~~~~~~~~~

Each slice holds 2,048 four-bit counters, one per signature value, cleared by
the init sweep. A write is predicted dead when ``CONTROL.predict_en`` is 1 and
its slice's counter for its signature is at least ``CONTROL.dead_threshold``.

A feedback record is sent to the slice of its address, and steps that slice's
counter for its signature:

=========== =============== ===============================================
``fb_data`` Field           Use
=========== =============== ===============================================
39:0        ``address``     line address; its hash picks the slice
50:40       ``signature``   counter index
51          ``used``        1: consumed (counter minus 1, not below 0);
                            0: evicted unused (counter plus 1, not above 15)
63:52       reserved        ignored
=========== =============== ===============================================

A counter update is seen by every lookup and update of that counter that the
slice makes after it. Between a feedback transfer and a write to the same slice
with the same signature the order is free: the write may see the counter with
or without that update. A write accepted 64 cycles or more after a feedback
transfer for its slice sees that update, whatever the traffic.

Drains
~~~~~~

A victim, and every line that a flush sweeps out, is drained once: to the
memory port when its bypass flag is 1, else to the LLC port with its stored
signature on ``llc_sig``. The drained address is the line's full 40-bit
address.

Order
-----

The order rules below are all that the design promises. Any order that they
leave open is free, and the testbench must accept every such order.

* Writes to one line are applied in the order of their port handshakes, over
  both channels. Two handshakes in the same cycle count channel 0 first.
* For each line, a drain of older data is never accepted at an outbound port
  after a drain of newer data, over both ports. A drain carries the data of
  the newest write to that line that the slice has applied before the drain.
* Each slice takes writes to its own lines in one order. When every write to
  a slice comes in on one channel, that order is the channel's handshake
  order. When both channels carry writes to one slice, each channel's writes
  keep their handshake order, and only how the two channels interleave is
  free.
* For one slice and one outbound port, drains are offered in the order in
  which the slice chose them.
* Between slices, and between the two outbound ports, the order is free.
* A write that meets an earlier write or drain of the same line still in flight
  in its slice waits, with everything behind it in that slice, until the
  earlier one is done. It is never dropped.

So with one channel, a testbench can predict for each slice and port the exact
sequence of drains.

Sustained rates
---------------

With every outbound port ready and no line rewritten while in flight:

* both inbound channels together take two lines per cycle when both carry
  sequential streams in step whose aligned blocks of eight lines alternate
  between the ports, as in the workload run, while a split that is even only
  on average gives less, about 1,900 lines per 1,000 cycles for a random
  half-and-half prediction; and one line per cycle when every drain goes to
  one port;
* one slice takes half a line per cycle;
* drains to either port go on while the other port is stalled. A slice stops
  taking writes once its drain buffer or its table of lines in flight holds
  only lines for the stalled port, and a channel whose oldest line is for a stopped
  slice then waits, with every line behind it.

The workload figure ``lines_per_kcycle`` is the number of lines accepted at both
inbound ports over a window of at least 4,000 cycles of steady state,
scaled to 1,000 cycles and rounded.

From an inbound handshake to the decision of the slice (hit or miss, way, and
whether the line is predicted dead) takes at most 8 cycles at every slice when
the line meets no other traffic.

Feedback port
-------------

``fb_ready`` is 1 when the feedback queue has room. A record waits in that
queue until its slice has a free entry in its own feedback queue, so a slice
that is slow to take records holds back later records for every slice. Each
slice applies one record per cycle at most, and only in cycles in which no
write takes its counter read port.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are independent. Each is synchronized in its
own domain by two flip-flops, so each takes effect within three edges of its
clock and must be held low for at least three edges of that clock.

=============== =============================================================
Reset           Effect
=============== =============================================================
core alone      Every cache line, queue, credit, drain in flight, counter and
                core register returns to its reset value. Lines that were
                accepted and not yet drained are lost. The fabric readys and
                valids are 0 from the third edge after ``rst_core_n`` falls.
                When it rises, the init sweep clears the tag valid bits and
                counters, and the readys rise at most 150 cycles later. The
                register port goes on serving; accesses that need the core
                end with ``reg_err`` until ``PORT_STATUS.core_ready`` reads 1,
                which is at most 3 ``clk_reg`` cycles after the readys rise.
register alone  The register handshake returns to idle: ``reg_ack`` and
                ``reg_err`` fall within three ``clk_reg`` edges and stay 0
                until the reset ends. The core and its registers keep their
                values. An access that the core had already started is
                completed once in the core, unacknowledged; one that it had
                not started is never carried out.
=============== =============================================================

A request may be raised in the first ``clk_reg`` cycle after ``rst_reg_n``
rises, and an inbound line may be offered in the first cycle in which a ready is
1; both are served normally. A request that is still high when ``rst_reg_n``
rises is served as a new access.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``, which may stop while
``reg_req`` and ``reg_ack`` are 0:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` rises.
2. The port raises ``reg_ack``, with ``reg_err`` and, for a read,
   ``reg_rdata``, and holds them until ``reg_req`` falls.
3. The requester lowers ``reg_req``.
4. The port lowers ``reg_ack`` and ``reg_err``. The requester raises no new
   request until ``reg_ack`` is 0.

Registers marked *port* are served in the ``clk_reg`` domain and never refuse.
Registers marked *core* live in the core domain; while the core is in reset or
its init sweep runs (``PORT_STATUS.core_ready`` 0), an access to them ends
with ``reg_err`` 1, has no effect, and reads 0. A core reset that takes effect
before the core serves an access to a core register ends it with ``reg_err``
1. One that comes later may end it with ``reg_err`` 1, or as the core served
it (with the read data, or with ``reg_err`` 1 for a refused access). Either
way the reset removes any effect of the access. An address that holds no
register (every address whose bits 1:0 are not 0 among them), and a write to
a read-only register, end with
``reg_err`` 1 and have no effect; reads of them return 0. Bits that the table
does not name read 0.

==== ================ ===== ====== ============================================
Addr Name             Where Access Fields
==== ================ ===== ====== ============================================
0x00 ``ID``           port  RO     32'h4957_4301
0x04 ``PORT_STATUS``  port  RO     bit 0 ``core_ready``: core out of reset with
                                   its init sweep done, as seen in ``clk_reg``
0x10 ``CONTROL``      core  RW     bit 0 ``predict_en`` (reset 1); bits 7:4
                                   ``dead_threshold`` (reset 8); other bits
                                   read 0 and are ignored on write
0x14 ``FLUSH``        core  RW     write bit 0 = 1 starts a flush; read bit 0
                                   ``busy``, 1 until the flush is complete
0x20 ``LINES_IN``     core  RO     lines accepted at ``in0`` and ``in1``
0x24 ``DRAINS_LLC``   core  RO     lines accepted at ``llc``
0x28 ``DRAINS_MEM``   core  RO     lines accepted at ``mem``
0x2C ``FEEDBACK``     core  RO     records accepted at ``fb``
0x30 ``LLC_STALLS``   core  RO     cycles with ``llc_valid`` 1 and ``llc_ready``
                                   0
0x34 ``MEM_STALLS``   core  RO     cycles with ``mem_valid`` 1 and ``mem_ready``
                                   0
==== ================ ===== ====== ============================================

The six counters are 32 bits, wrap, and are cleared by a core reset. A read
returns the count at some cycle between the request and the acknowledge.
Each ready is sampled beside its output queue's port register, and the stall
counters count that sample, so they lag the port by one cycle and are exact
once the port stops stalling.
``CONTROL`` is applied to every slice and should be changed only while no
writes are in flight.

Release 1.0 has no stall counters. In it 0x30 and 0x34 hold no register, so
an access to them ends with ``reg_err`` 1 and reads 0, and the register map
has four counters. Nothing else in the map differs between the releases.

Flush
~~~~~

A write of 1 to ``FLUSH`` bit 0 starts a flush, unless one is already busy (the
write is then ignored, without error). The flush lowers ``in0_ready`` and
``in1_ready``, waits until every line accepted before it is in its slice's
cache, then drains every valid line of every slice and invalidates it.
``FLUSH.busy`` falls once the last of those drains has been accepted at its
port, together with every drain that was in flight when the flush started;
the inbound readys then rise again. A flush therefore covers every write
accepted before the register write reached the core. Feedback is taken as
usual during a flush. The RRPVs and counters are left as they are.

Slice ports
-----------

The slice ``iwc_slice`` is hardened once and placed eight times. Each data port
is registered inside the slice, and the top registers it again at the slice's
station, so every slice sees the same one-register boundary.

=================== ===== === =================================================
Port                Width Dir Function
=================== ===== === =================================================
``clk_core``        1     in  core clock
``rst_core_n``      1     in  core reset, already synchronized at the top
``scan_en``         1     in  scan shift enable
``scan_in``         2     in  scan chain inputs
``scan_out``        2     out scan chain outputs
``ib_valid``        1     in  an inbound beat is on ``ib_data``
``ib_beat``         1     in  0 for the first beat of a line, 1 for the second
``ib_data``         256   in  beat data; beat 0 is line bits 255:0
``ib_addr``         37    in  line address bits 39:3, with both beats
``ib_sig``          11    in  signature, with both beats
``ib_credit``       1     out pulse: one input queue line freed
``ob_req``          2     out pulse: one line drained for port 0 (LLC) or 1
                              (memory)
``ob_gnt``          2     in  pulse, one-hot: send the oldest line for that port
``ob_valid``        1     out an outbound beat is on ``ob_data``
``ob_beat``         1     out 0 for the first beat, 1 for the second
``ob_port``         1     out the port of the line: 0 LLC, 1 memory
``ob_data``         256   out beat data
``ob_addr``         37    out line address bits 39:3
``ob_sig``          11    out stored signature
``ob_accept``       2     in  pulse: the oldest line of this slice sent to that
                              port has been accepted there
``fb_valid``        1     in  a feedback record for this slice
``fb_sig``          11    in  its signature
``fb_used``         1     in  1 consumed, 0 evicted unused
``fb_credit``       1     out pulse: one feedback queue entry freed
``cfg_predict_en``  1     in  static
``cfg_dead_thresh`` 4     in  static
``cfg_flush``       1     in  pulse: start the flush sweep
``st_init_busy``    1     out 1 from reset until the init sweep is done
``st_flush_done``   1     out pulse: the sweep is done and every line that it
                              drained has been accepted
=================== ===== === =================================================

Slice transfer rules:

* The top holds 4 input queue credits and 4 feedback credits for each slice
  after reset, and sends a line or a record only against a credit.
* The two beats of a line come on consecutive cycles, beat 0 first, with the
  same ``ib_addr`` and ``ib_sig`` on both.
* ``ob_req`` pulses once for each drained line, for the port that it will go to,
  in the order in which the slice will send them for that port.
* When the slice samples ``ob_gnt[p]`` at edge t, it presents beat 0 of its
  oldest unsent line for port p from edge t+1 and beat 1 from edge t+2. The top
  grants at most one port in a cycle and never grants a slice twice within two
  cycles, or ahead of a request.
* ``ob_accept[p]`` pulses once for each line sent to port p, in order, when
  the top's port has taken it.
* ``cfg_flush`` is sent only when the slice's input queue is empty and every
  credit has returned. ``st_flush_done`` follows it exactly once.
* From the first rising edge at which ``rst_core_n`` is low until it rises,
  ``ib_credit``, ``ob_req``, ``ob_valid``, ``fb_credit`` and ``st_flush_done``
  are 0 and ``st_init_busy`` is 1.

Pin order
---------

The fabric ports sit on the south edge of the top, in the pin order of the hub
fabric stop below it. From west to east: for each byte k from 0 to 63, the
eight bits of ``in0_data``, ``in1_data``, ``llc_data`` and ``mem_data`` for that
byte, bit 0 first, with the addresses, signatures, valids, readys and the
feedback port in the middle, between bytes 31 and 32. The register port,
``clk_reg``, both resets and the scan ports are on the west edge.

The slice's pins are all on its spine edge, byte-lane interleaved in the
station's order: for each byte k from 0 to 31, ``ib_data`` byte k and then
``ob_data`` byte k, with the addresses, signatures, control, clock, reset and
scan pins in the middle.
