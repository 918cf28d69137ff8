Ronaldsay-IWC design review
===========================

The plan was reviewed against the requirements alone by working concrete cases
through it step by step and recomputing its budgets, and each fault that could
be shown with a failing case was fixed in "Ronaldsay-IWC specification". Rows
R1 to R10 come from the first plan and rows S1 to S5 from the architecture
changes that followed, and any later change to the architecture gets the same
review.

Severity is high where the fault breaks function, order or a rate target in
normal operation, and medium where it shows only from an unusual start state or
in the choice of victim, or costs area, timing or a flow run.

Every bench test named below passed in the closing run (run 028), in
sign-off's bench, gate simulation and mutants checks at both levels, and
again in the release runs (run 030). The protocol models named are run by
``make model``, which is not part of those runs.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slice holds one live and one dead victim and requests both ports. Two
       separate arbiters grant it in the same cycle, so four beats are due on
       one 256-bit beat bus. Delaying two of them puts a second driver on a
       lane, and dropping a grant leaks an output queue credit.
     - high
     - One joint scheduler grants a slice at most once in two cycles and for
       one port at a time, from per-slice, per-port counts of request pulses.
     - ``test=workload`` and ``test=stalls``, with assertions that no slice is
       granted twice within two cycles and no lane has two drivers.
       ``test=one_slice`` at 500 lines per 1,000 cycles. All pass on the RTL
       (501 lines per 1,000 cycles in ``test=one_slice``).
   * - R2
     - Four beat lanes tie a lane slot to the beat port of a slice, so a second
       line for a busy slice loses its slot, and the design reaches about 1.4
       lines per cycle. Four credits over a 9 to 10 cycle loop hold one slice
       to 0.40 to 0.44 line per cycle.
     - high
     - Two 512-bit line lanes each way, a station buffer that either lane can
       write in any cycle, and credits derived edge by edge (now per hop, see
       S2).
     - ``test=workload`` prints 2,000 lines per 1,000 cycles with no credit
       stall in steady state. ``test=one_slice`` reaches 500. ``test=random``
       prints its own figure. All pass on the RTL: 2,001, 501 and 1,413.
   * - R3
     - Channel 1 takes X and waits for a credit, and channel 0 takes a newer X'
       one cycle later. With channel 0 always first, X' reaches the slice
       ahead of X and the cache keeps the older data.
     - high
     - Heads are ordered by handshake cycle with an age bit, channel 0 goes
       first only within one cycle, and the station buffer keeps arrival order.
     - ``test=order`` (both directed cases), ``test=random`` with credits
       withheld against the reference model, and the message model. All pass.
   * - R4
     - B misses and evicts A, overwriting the tag of A at the decision. A newer
       A' compared in the next cycle matches nothing, since A has not reached
       the drain buffer. A' is inserted dead and reaches memory before A, which
       waits at a stalled LLC port. The same window overwrites a victim when
       the drain buffer is full.
     - high
     - Staging covers the victim from the decision edge until its port
       accepts it. A line is dispatched only with a drain buffer entry
       reserved.
     - ``test=order`` with ``llc_ready`` low for 200 cycles.
       ``test=stalls`` with one slice at half a line per cycle and the LLC
       stalled for 2,000 cycles, each line drained once. The pipeline model.
       All pass; the model catches a victim that enters staging late.
   * - R5
     - With a toggle handshake, a register reset alone after an odd number of
       accesses makes the core serve the last access (a flush) again. A core
       reset alone makes it carry out a write that it had refused, and the port
       cannot report a failed access.
     - high
     - A four-phase level handshake, a core that serves a request only after
       seeing it low since its own reset, and ``reg_err`` with ``reg_ack`` for
       an access that needs a core in reset (see S3).
     - ``test=resets`` and ``test=registers``, with each reset alone in
       mid-traffic at odd and even access counts, an access in the first cycle
       after each reset, and served accesses counted against acknowledged
       ones. The register handshake model. All pass; the model catches a
       toggle handshake.
   * - R6
     - About 2,500 vertical wires pass the foot of an 80 um spine, which has
       2,916 M5 and M7 tracks and about 2,190 usable ones, so the spine is 116%
       full before stations and straps. The top has no horizontal layer over
       the slices to spill onto.
     - high
     - Spine sized from its wire count at 75% of the tracks, about 120 um,
       with the die about 350 um wide.
     - runs/ records 005 to 007. Run 005 overflowed 49 tracks at the spine
       foot because synthesis rebuilt the outbound lanes across the station
       borders. With the borders kept, run 007 routes with no overflow and at
       most 33.4% of the M5 and M7 tracks, and so do run 020 with the
       denser power grid and run 027 with the final grid (32.0% of M5 and
       33.4% of M7, no overflow).
   * - R7
     - After init, A fills way 0 and is rewritten to RRPV 0. B fills invalid
       way 1, and aging by 3 minus the largest value sends A to 3, so A is the
       next victim where the reference scheme evicts B.
     - medium
     - A miss fills the lowest invalid way and ages nothing. Aging runs only
       when all ways are valid and none is at 3.
     - ``test=replace`` with the victim way checked on every miss against
       the reference model, this sequence among its cases. ``test=random`` on
       a small footprint. Both pass.
   * - R8
     - Starting from all ones, as gate simulation can, a station credit bit
       behind a closed clock gate keeps its 1 through reset. Steering then
       counts a credit every cycle and overruns the input queue during the init
       sweep, and a gated drain valid bit drains garbage.
     - medium
     - Control state is on ungated flip-flops with reset, and only data fields
       are gated.
     - Four-state simulation after reset with every flip-flop and macro
       unknown (``make xcheck``, passes, and fails on a credit count without
       reset). Every bench run, ``test=resets`` among them, on the synthesized
       and final netlists from all-ones and three random starts: the sign-off
       gate simulation passes at both levels (runs 014, 017, 019, 022 and
       the closing run 028).
       Queue overrun assertions in ``test=workload``, which pass.
   * - R9
     - The top holds about 20,000 flip-flops in port stages, station buffers,
       gearboxes and output queues, against an estimate of 17,000 cells. With
       muxes, buffers and lane repeaters it comes to about 40,000 cells.
     - medium
     - The specification states the expected size and derives it by unit. The
       first synthesis counts it, the planned size is corrected from that
       count, and nothing is padded or cut.
     - runs/ records 001 and 002: the slice holds 16,874 cells and the top
       88,113 cells with 33,612 flip-flops, far above its estimate. The
       top's planned size was corrected from that count to 90,000 cells, and
       its size check passes on 89,825 synthesized cells (run 028).
   * - R10
     - At (3,500 + 6,444) / 18,800 the slice is at 53% only before hold
       buffers, tree and repair add 8 to 24% of cell area, so it routes at 54
       to 57%. A smaller outline would no longer fit two stacked 84 um data
       macros. M5 is vertical, so it can carry neither the spine-edge pins nor
       the nets that cross the inner macro column.
     - medium
     - Core of about 20,000 um2 (112 x 179 um) with the height at 172 um or
       more, pins on M4, and the outer column nets crossing on M6.
     - CI floorplan check. runs/ records 003 and 004: the 112 x 179 um outline
       read 53.1% at placement, so the outline became 114.97 x 182.79 um
       (50.7% placed). The routed slice reads 53.1% (run 014) and 52.9%
       after the rebudget (runs 019 and 028), and its die area of
       21,014.6 um2 passes the goal of 20,800 to 21,250 um2 (run 028).
   * - S1
     - The head of channel 1 waits for a credit of slice 5, and its second
       entry holds a write to X. The head of channel 0 is a newer write to X,
       and its slice has a credit. The age bit compares only the heads, so the
       newer write leaves first.
     - high
     - A head leaves only while neither entry of the other port stage holds an
       older write to the same line, compared on ``a[39:0]`` with an age order
       over all four entries.
     - ``test=order`` directed case, and the message model. Both pass.
   * - S2
     - With one pool of six credits per slice kept at steering, the station has
       no count of the room in the input queue. When the slice holds its queue
       head (a same-line hold or a full drain buffer), the station keeps
       feeding it, and six lines reach a queue of four.
     - high
     - Credits per hop. Steering counts 3 station buffer entries per slice,
       each station counts the 4 input queue credits that ``ib_credit``
       returns, and feedback has 4 credits per slice.
     - Queue overrun assertions in ``test=stalls`` and ``test=workload``.
       ``test=one_slice`` at 500 lines per 1,000 cycles. All pass.
   * - S3
     - A core reset of three core cycles falls between two ``clk_reg`` edges,
       so the reset pin synchronized into ``clk_reg`` never shows. The core,
       which must see the request low before it serves, does not answer the
       access in flight, and the register port hangs. Accesses during the init
       sweep are not refused either.
     - high
     - ``core_busy``, set by a core reset and cleared when all init sweeps are
       done, is synchronized into ``clk_reg`` in place of the reset. Pending
       and new accesses to core registers end with ``reg_err`` while it is set.
     - ``test=resets`` with a short core reset during an access and an access
       during the init sweep. The register handshake model. Both pass.
   * - S4
     - The flush sweep starts while lines accepted before the flush are still
       in the port stages, lanes, station buffers or input queues. They are
       inserted after the sweep has passed their set and stay in the cache when
       ``FLUSH.busy`` falls. With the LLC stalled, ``busy`` also falls while
       swept lines still wait in the output queue.
     - high
     - The flush lowers the inbound readys, waits for empty port stages and
       all credits back, then starts the sweep. ``busy`` falls after all eight
       ``st_flush_done`` pulses, each of which follows the acceptance of every
       line that its slice drained.
     - ``test=registers`` with a flush written while lines are in flight and
       ``llc_ready`` held low, checked against the reference model. Passes.
   * - S5
     - With 4 drain buffer lines and the request sent from the drain buffer,
       the loop from reservation to the second beat leaving is about 12
       cycles, so one slice is held to a third of a line per cycle. Sending the
       request at the decision shortens the loop to 10 cycles, which 4 lines
       still hold to 0.4.
     - high
     - The request goes out at the decision, and the drain buffer holds 6
       lines, within the 2 to 6 that the requirements accept.
     - ``test=one_slice`` at 500 lines per 1,000 cycles, and ``test=stalls``.
       Both pass (501).

ECO 1 review
------------

The ECO of release 1.1 (drain stall counters) was reviewed in the same way,
against the requirements, the specification's ECO section and the released
design's documents and RTL. Three of its four findings are fixed in the
specification and one is not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read of 0x30: the register port's list of core addresses holds 0x10
       to 0x2C only, so at the next ``clk_reg`` edge it answers with
       ``reg_ack`` and ``reg_err`` 1, and ``core_req`` never rises. The new
       counters could never be read.
     - high
     - The patch adds 0x30 and 0x34 to the port's list of core addresses, and
       the cones of the port's state, acknowledge, error, read data, request
       and held request fields are copied with the core's.
     - ``test=stalls`` reads both counters after the stalled windows and
       expects the bench's own count exactly with ``reg_err`` 0;
       ``test=resets`` reads 0x30 in the first cycle after each reset. Both
       pass on the patched RTL, and every run fails on the 1.0 RTL with the
       patched bench (run 032). Sign-off's gate simulation of the ECO's
       final netlist passes both runs (run 034).
   * - E2
     - The frozen exceptions named only the added cells, but the ECO removes
       the gates of the old cones, and the frozen placement rule counts a
       removed start cell as a change.
     - high
     - The exceptions name the removed cells too, with a reason, and the
       ECO's targets bound the cells removed beside those added and moved.
     - The ECO's sign-off run: frozen check with its exceptions, and the
       three goals. Run 034: no frozen item changed outside the exceptions,
       677 cells added, 261 removed and none moved.
   * - E3
     - The ECO's configuration would fail the lock check without a locked
       limits file of its own name.
     - not taken
     - The lock check asks for a locked limits file of a configuration's own
       name only where one exists. The ECO's configuration includes the
       locked top limits unchanged, which is what "the same limits" asks, and
       its targets belong to the change, not to the block's specification.
     - ``signoff run signoff/iwc_top_eco1.toml --only lock`` from the working
       copy passes, as does the lock check of the whole run (run 034).
   * - E4
     - Documents frozen with the RTL would say that 0x30 holds no register,
       that there are four counters, and would list only the 1.0 ready
       endpoints and chain lengths. A bench written from them fails on the
       1.1 netlist.
     - medium
     - The documents describe 1.1 and say what differs in 1.0: the register
       table and reserved addresses ("Ronaldsay-IWC interface", section
       "Register port"), the ready paths and the ECO ("Ronaldsay-IWC
       specification"), and the chain lengths ("Ronaldsay-IWC integration
       notes").
     - The patched bench, written from the updated interface section, in
       sign-off's gate simulation of the ECO's final netlist: all twelve runs
       pass (run 034).

1 GHz grade review
------------------

The 1 GHz grade (release 1.2) was reviewed against the requirements and the
specification's grade section, with the grade's budgets recomputed by
reading. All four findings are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Every 1.x path with less than 176 ps of setup slack fails at
       1.000 ns, not only the three worst. Scaling the 1.x split of
       ``scan_in`` (+30 ps flat at 1.000 ns) gives the slice 343 ps of
       input delay, so the slice alone sees -13 ps where flat timing has
       +30 ps.
     - high
     - Before any build the released layouts are timed at 1.000 ns, each
       level alone and flat in all eight contexts, at SS and FF in both
       modes, and every failing endpoint is put in a path class. The first
       budget comes from each port's absolute needs in those layouts, the
       spare split evenly, with a named side for any shortfall.
     - Run 037: 501 failing endpoints in seven classes, every slice port
       positive flat. Run 038: the first budget from the needs, no port
       short. Run 039: the grade's first flat run and the one revision.
   * - G2
     - The 1.x slice is at 52.9% routed in its outline, so any sizing,
       buffering or extra hold buffer passes 53%, and the die leaves no
       height to grow.
     - high
     - SLVT first, cell area counted at each stage, and the outline widened
       at the same height only where 53% of the grade's routed cells needs
       it.
     - The floorplan check on the placed grade slice in CI (utilization
       with growth), and the routed figure in ``make signoff-1ghz``. Runs
       038 and 039 record the area at every stage. Against the revised
       budget the slice read 53.5%, from hold buffers on scan hops between
       clock gates; with the chains kept by gate it reads 52.0% in the 1.x
       outline (run 039).
   * - G3
     - The grade's sign-off verdict does not cover flat timing,
       utilization, SLVT share, decision latency or the scan and four-state
       simulations, so a grade miss there would not stop a release. Grade
       rows under 1.x keys would excuse a 1.x failure, and a ``make
       signoff`` that holds the grade would read open for the released
       design.
     - high
     - Release 1.2 needs both grade configurations at SIGNOFF PASS, every
       grade check passing and no grade row pending. Grade rows carry the
       grade's own keys (``iwc_slice_1ghz``, ``iwc_top_1ghz``,
       ``flat_timing_1ghz`` and so on). ``make signoff`` stays 1.0 and 1.1,
       and ``make signoff-1ghz`` builds the grade.
     - ``make signoff-1ghz`` with ``make grade-checks``, and the release
       runs, recorded per release in the README. Run 042 ran ``make
       signoff-1ghz`` and ``make signoff`` whole from clean checkouts of
       one commit: the grade passed, and releases 1.0 and 1.1 gave their
       recorded figures.
   * - G4
     - A register added to the outbound lane makes the grant round trip 9
       cycles against about 8 credits, so a port carries 8/9 of a line per
       cycle (1,778 lines per 1,000 cycles against 2,000).
     - medium
     - An added stage brings its queue depth in the same change, derived
       edge by edge. SLVT, spine repeaters and placement come first.
     - No stage was added: the grade closed in the implementation, with the
       RTL of release 1.1 unchanged. The locked bench passes on it with
       2,001 lines per 1,000 cycles in the workload, 1,001 in the LLC-only
       run and 501 in the one-slice run (run 038).
