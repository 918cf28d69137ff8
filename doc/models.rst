Ronaldsay-IWC protocol models
=============================

Keeping the order of writes to one line is a main job of the block, so we
model-check the protocols that keep it in Murphi. There are three small models.
The message model covers the path of a write from the inbound port to the
outbound ports. The slice pipeline model covers the staging table, tag pipeline
and drain buffer cycle by cycle. The register crossing model covers the
four-phase handshake between ``clk_reg`` and ``clk_core`` with both resets.
Each model runs at the smallest size at which requests collide, and each holds
switches that turn one design rule off, so that every check is also seen to
fail.

``sh model/run.sh`` runs all of them outside CI. It needs the Debian package
``rumur`` (2025.02.02), translates each model with two threads, compiles the
C output with ``cc -O2 -mcx16 -pthread`` and stops any run after 300 s, which
counts as a failure. Logs and counterexample traces are left in
``build/model``. A broken variant passes only when its run fails with the
expected message. The script ends with a count of passed and failed runs.

Results
-------

Figures are from one run of the script on the development machine.

============== ================================== ========= ======== ======
Model          Size                               States    Run time Result
============== ================================== ========= ======== ======
message        3 lines in one set of 1 way,       1,042,726 27 s     pass
               line 0 written twice, 2 channels
pipeline       4 lines in one set of 2 ways,      321,465   39 s     pass
               line 0 written twice
reg_crossing   2 core and 2 register resets,      919,328   4 s      pass
               clock ratio 8 to 9
============== ================================== ========= ======== ======

Every model checks its properties in every reachable state and checks that
quiescence can be reached from every reachable state, which covers deadlock and
livelock. The versions carried by the writes are only in the models' checkers.

Message model
-------------

Two channels each have a two-entry port stage. A channel head leaves for the
station when its slice has a station credit and no entry of the other channel
holds an older write to the same line. Slice A has a station buffer, an input
queue returning ``ib_credit``, the dispatch rule with its drain buffer entry and
staging entry, and a decision that hits, fills or picks a victim. The victim
goes through ``ob_req``, the scheduler's grant against output queue credits,
the port's output queue and ``ob_accept``. Slice B has a one-line station and
takes its lines at any time, so a write for B can block the head of a channel
in front of a write to slice A. Both outbound ports take lines at any time,
which covers an LLC stall while memory flows.

Each credit return, request, grant and acceptance is a message of its own, and
its arrival asserts that the receiver expects it (no credit overflow, no grant
without a line, no acceptance without a line sent, no queue overrun).

Properties:

* A write is never applied to the cache after a newer write to its line.
* For each line, a drain of older data is never accepted after a drain of newer
  data, over both ports.
* At quiescence each line holds, in the cache or as its last accepted drain,
  the data of its newest write.
* The cache holds at most one copy of a line.
* No credit is lost or made.
* Quiescence can be reached from every state.

Left out: the replacement rule (any valid way may be the victim, and any line
may be predicted dead), the flush, resets, feedback, beats and timing, and
slice B's drains. Sizes are cut from the design's (station buffer 2 lines
against 3, input queue 2 against 4, drain buffer 1 against 6, staging victims 2
against 12, output queue 1 line against about 8 per port). The set has one way.
With two ways and the same writes, two victims are never in flight together and
two of the broken variants below are not caught. With two ways and four lines
the run takes 337 s.

Slice pipeline model
--------------------

One rule is one ``clk_core`` edge. The station sends beat 0 and then beat 1 on
the next edge, against input queue credits. The queue head enters the tag
pipeline when the pipeline slot is free (one line per two cycles), a drain
buffer entry can be reserved, a staging victim entry is free and the address
matches no line in the pipe and no victim in staging. The tag macro is read at edge n, the
decision at n+1 writes the tags back and puts the victim into staging and the
drain buffer, the data macro is read for the victim at n+2, and at n+3 the
victim data is captured and the new line written. The ``ob_req`` pulse reaches
the top at n+2. The top grants at most one port per cycle, never on two
consecutive cycles and never ahead of a request. Beat 0 leaves one edge after
the grant and beat 1 the edge after, which frees the drain buffer entry.
Acceptances come in order per port at any later edge.

Properties:

* The victim read at n+2 sees the newest data of the victim's line.
* A write never enters the pipeline while an older victim of its line is in flight.
* Beat 0 never leaves before the victim data is in the drain buffer, and the
  data write never comes before beat 1.
* The drain buffer reservation is held exactly by the line between dispatch and
  decision (no leak).
* No staging or drain buffer overrun, and drains of one line are accepted in
  order.
* At quiescence each line holds the data of its newest write, and quiescence can
  be reached from every state.

Left out: RRPV values and the counters (any valid way may be the victim and any
line may be predicted dead, which covers the replacement rule), the flush
sweep, feedback, the counter unit's forwarding and the top's output queue
credits. The drain buffer has 2 lines against 6 and staging has 2 victim
entries against 12.

A drain buffer of one line hides the victim window, because no line can then
dispatch while a victim sits in the buffer. The model therefore runs with two.

Register crossing model
-----------------------

The model has two clocks, with 8 or 9 ``clk_core`` edges between two
``clk_reg`` edges, each reset pin as a free event held for at least three edges
of its clock, and a two-flop synchronizer for every signal that crosses. The
``clk_reg`` side ends a core access with ``reg_err`` when the synchronized
``core_busy`` is 1, and otherwise passes the request to the core and waits for
the acknowledge. The core serves a request only when it is out of reset, not
busy and has seen the request low since its own reset. The init sweep lasts 4
``clk_reg`` edges in the model and about 15 in the design.

Properties:

* An access is never carried out twice, and the core never serves a request
  that no access raised.
* An access acknowledged without ``reg_err`` was carried out once.
* An access ended with ``reg_err`` was not carried out, or a core reset removed
  what it did.
* The handshake returns to idle from every state, so no acknowledge is lost.

An access cut by a register reset may be carried out once and is then never
acknowledged, as the interface specification's "Resets" table allows.

Left out: the register contents and read data, the flush and the counters. The
sweep is shortened to 4 ``clk_reg`` edges, which is still longer than the
crossing's round trip.

Broken variants
---------------

Each variant is one switch in the model, set by the script.

============================== ================================================= ==============================================
Variant                        Change                                            Counterexample
============================== ================================================= ==============================================
message_no_hold                steering ignores the other channel                older write applied after newer
message_hold_any_age           hold on any same-line entry, not only older ones  quiescence unreachable (the heads wait on
                                                                                 each other)
message_release_at_send        victim leaves staging when its beat 1 leaves      older data accepted after newer (LLC drain
                                                                                 accepted after the memory drain)
message_no_reserve             dispatch without a drain buffer entry                victim finds the drain buffer full
pipeline_victim_at_capture     victim enters staging at n+3                      newer write passes an older victim of its line
pipeline_write_first           new data written at n+2, victim read at n+3       victim read misses the newest data
pipeline_hit_keeps_entry       a hit keeps its drain buffer reservation          reservation leak
pipeline_no_victim_check       dispatch without a free staging victim entry         victim finds staging full
reg_crossing_toggle            toggle handshake                                  access replayed after a register reset
reg_crossing_reset_pin         synchronized reset pin instead of ``core_busy``   handshake hangs after a core reset shorter
                                                                                 than a ``clk_reg`` cycle
reg_crossing_sync_reset        busy and acknowledge synchronizers take           refused access was carried out
                               ``rst_reg_n``
reg_crossing_short_sweep       init sweep of 1 ``clk_reg`` edge                  refused access was carried out
reg_crossing_strict_reset      checks the "Register port" wording on a core      core reset during an access ends without
                               reset as written                                  ``reg_err``
============================== ================================================= ==============================================

Findings
--------

Synchronizers and ``rst_reg_n``. With the busy synchronizer cleared by the
register reset, the model finds this sequence. A core reset falls while
``rst_reg_n`` is low. The register side comes out of reset in the last
``clk_reg`` cycles of the init sweep, and its busy synchronizer still reads 0.
A core access raised in the first cycle after ``rst_reg_n`` rises is passed to
the core, the sweep ends and the core serves it, and then the late busy value
ends the access with ``reg_err``. We decided that no synchronizer flop takes a
reset: the ``core_busy`` and acknowledge synchronizers in ``clk_reg`` and the
request synchronizer in ``clk_core`` follow their inputs through either reset.
The model passes with this rule. Bench test: core reset, then a register reset
that ends within two ``clk_reg`` cycles of the sweep's end, then a write to
``CONTROL`` in the first cycle after ``rst_reg_n`` rises. When it ends with
``reg_err``, ``CONTROL`` must read its reset value.

Init sweep length. The crossing is correct only while the sweep outlasts the
round trip from ``core_busy`` to the withdrawn request (about 4 ``clk_reg``
cycles). With a sweep of one ``clk_reg`` cycle the core serves an access that
the port refuses. The sweep takes 128 cycles and more, about 15 ``clk_reg``
cycles, so the rule holds with margin. It must be kept if the sweep is ever
shortened. With ``core_busy`` in place the model also passes without the
seen-low rule. We keep that rule as a second guard, since it costs one flop.

Core reset after an access is carried out. A core reset during an access to
a core register cannot always end it with ``reg_err``. When the reset comes
after the core has carried out the access and its acknowledge is already in
the synchronizer, the port ends the access as the core served it, or with
``reg_err`` when the reset clears the acknowledge before the synchronizer
passes it, and either way the reset removes the effect. No design closes this
window, because the port cannot see a core reset until two ``clk_reg`` edges
later. The interface specification's "Register port" section allows both
endings. Bench test: a write to ``CONTROL`` with a core reset a few
``clk_core`` cycles after it, swept over the acknowledge. Either ``reg_err``
value is accepted, and ``CONTROL`` reads its reset value after the sweep.

Dispatch rule. The staging entry that dispatch needs is a victim entry. At most one
line is between dispatch and decision, so a free victim entry and a free drain
buffer entry at dispatch are enough, and no second reservation is needed. With
the check left out, a slice whose victims wait for acceptance overruns staging.
Bench test: one slice, every write a miss, ``llc_ready`` low for 2,000 cycles
while memory drains flow, with every line drained once.

Counterexamples as bench tests
------------------------------

================================ =========================================================
Counterexample                   Bench test
================================ =========================================================
message_no_hold                  a write for slice B held at the head of channel 0 (slice B
                                 full behind a stalled port), then X on channel 1 and X' on
                                 channel 0, and the newer data must win
message_hold_any_age             writes to one line alternating between the channels,
                                 back to back, with no hang
message_release_at_send          a line drained to the LLC with ``llc_ready`` low for
                                 200 cycles, then rewritten, predicted dead and evicted
                                 to memory, under the per-line order check
message_no_reserve               one slice with both ports stalled, with the drain buffer
                                 overrun assertion
pipeline_victim_at_capture       B evicts A and A' follows in the next slot, LLC stalled
pipeline_write_first             a line inserted dead and evicted by the next miss in its set
pipeline_hit_keeps_entry         a long run of hits followed by misses, with no stall
pipeline_no_victim_check         the one-slice LLC stall run above
reg_crossing_toggle              register reset alone at odd and even access counts
reg_crossing_reset_pin           a core reset of 3 ``clk_core`` cycles during a pending
                                 core access
reg_crossing_sync_reset          the register reset at the end of the sweep, above
reg_crossing_strict_reset        the core reset swept over the acknowledge, above
================================ =========================================================
