Design review
=============

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. Each worked concrete cases through it and
reported only faults that they could show. A second review of the revised
plan added the rows S1 to S6. Row D1 comes from a placement run, not
from a review of the plan; a reviewer who had no part in its change then
worked cases through the change, as its last cell says. The table keeps the failing case, its severity,
the fix, and the test or run that covers the fix. Runs named as bench runs
are ``+test=NAME`` entries of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM model ORs a write into the stored word. When cell 16
       reuses the words of cell 0, the read returns the OR of both.
     - high
     - Every simulation uses the project's own model of ``fakeram_256x128``,
       in which a write replaces the word. The kit's views serve timing and
       layout only.
     - Bench run ``window`` (wrap with data checked); the model is the
       macro's model in the sign-off configuration
   * - R2
     - With cells 1 to 15 stored and head 0, cell 0 completes the window. An
       uncapped frontier runs on over slots 0 to 7, which still hold cells 0
       to 7, and sends them again as 16 to 23.
     - high
     - Each advance is capped at min(8, head + 16 - frontier).
     - Bench run ``window`` (full window); RTL assertion
       frontier - head <= 16; the pipeline model
   * - R3
     - The window check read the context array in the south from registers
       in the north and granted a bank in a channel in one cycle, about
       930 ps against 889.
     - high
     - The check is its own stage, X1, with its lookup registered beside the
       array and a bypass of the previous cycle's accepts and frees. The bank
       grant follows in X2. Latency is 8 cycles of 9. After run route-3 the
       array looks up each plane FIFO's head entry a cycle ahead, from the
       state that its registers take at the next edge, so the check cycle
       carries only two registered bits a plane back across the bank row.
     - Placed timing at SS in full mode; bench run ``errors`` (same-slot
       first beats in one cycle and in consecutive cycles)
   * - R4
     - Each mux leg synchronized the select alone, so on a switch from
       pll_lo to pll_hi both legs ran together and the OR could give a 6 ps
       pulse.
     - high
     - Each leg synchronizes "this leg selected and the other leg off", with
       its last stage on its own falling edge. The cross-leg paths are bounded
       by set_max_delay.
     - Bench runs ``rate_switch`` and ``rate_drift`` (every egress_clk
       phase at least 444 ps, pll_lo drifting through every phase relation);
       ``make check-rate-drift`` with a synchronizer model that adds a random
       cycle near an edge, and a mux whose legs do not wait that must fail;
       crossings check
   * - R5
     - A core reset with 3 credits at the sender and 5 beats in the FIFO
       returned the whole depth, so the sender held 11 credits for 8
       entries.
     - high
     - The plane keeps its count of the sender's credits through a core
       reset and discards beats that use them. Both FIFO pointers are
       flushed, and the plane then returns depth less the credits that the
       sender holds.
     - Bench run ``core_reset`` at every FIFO fill, with a credit scoreboard
   * - R6
     - Resets were both asynchronous and synchronous in the plan. ASAP7 scan
       flops have no reset pin, and with both resets asserted clk_core stops,
       so egress_valid could stay 1 or X through the reset.
     - medium-high
     - Synchronized resets act synchronously on scan flops. Only
       egress_valid and the egress queue's valid bits also clear
       asynchronously, from the both-resets condition, and stay off the
       chains. Test mode bypasses the reset synchronizers.
     - Bench runs ``fab_reset`` (from traffic at a random moment) and
       ``reset_sweep`` (11 fixed start points from a known state, so not a
       random flop state); four-state Icarus run; scan shift through every
       chain
   * - R7
     - A sop two beats into a cell left its slot busy for ever, so the
       frontier stopped and the context was dead until reset.
     - medium
     - X1 counts beats from sop. An early sop or an orphan beat frees the
       busy slot, counts a framing error and drops beats to the next sop.
       A cutting sop that moves on frees the slot for first beats on every
       plane in the same cycle, so a cell resent at once on another plane
       is not dropped as a duplicate.
     - Bench runs ``errors`` (framing errors, then the cut cell resent) and
       ``errors,slot_race,drop_counts`` (a copy that meets a cut of its slot in the same
       core cycle). With ``other_free`` removed, both fail at the ports
       (record First-beat check pipeline runs)
   * - R8
     - After a core reset alone every context expects sequence 0 while the
       fabric goes on, so cells were dropped and wrapped cells left as false
       packet starts.
     - medium
     - A core reset alone clears the plane enables and raises irq. Software
       enables the planes once the fabric has restarted.
     - Bench run ``core_reset`` (no credit until enabled, irq raised)
   * - R9
     - Under sustained pairs from other contexts, a lone tail cell waited
       until the load stopped.
     - medium
     - A context whose oldest ready cell has waited 16 cycles is served
       first (see S2).
     - Bench run ``workload`` (odd-length packets, worst wait of a ready
       cell at most 160 cycles)
   * - R10
     - Cell 0 completes one cycle before cell 1 of the same context. Cell 0
       went alone and cell 1 reached egress exactly 9 cycles after its pop.
     - medium
     - The scheduler sees the registered arrival events one cycle early and
       holds a lone cell for one cycle when its successor's event is
       pending.
     - Bench run ``latency`` (prints first_beat_latency_cycles, with cells
       one cycle apart)
   * - R11
     - Read data from channel 0 could not leave to the south, since the
       keep-out blocks M1 to M7 below it.
     - medium
     - The read tree runs east from channel to channel over the banks on M5
       to M7, with repeaters in the channels.
     - Global-route congestion map and the read path at SS: run route-1
       routed without overflow, but the read path misses setup by 564 ps on
       the global routes, because the tree runs on small cells without the
       planned repeaters (see the routing record). Open.
   * - R12
     - clk_fab's scan mux at the south-west corner made its tree about
       400 ps long, and the clk_core trunk ended over a bank.
     - medium
     - clk_fab's scan mux stands beside its port. The clk_core trunk starts
       with a BUFx24 beside the scan mux; the designed trunk ending in
       channel 3 is not built yet.
     - The project's insertion and skew script (``make check-clock``) in both
       functional modes: run cts-2 reads 629.5 ps and 266.9 ps for clk_core
       and 517.3 ps and 176.2 ps for clk_fab at SS. Open (see the clock tree
       record).
   * - R13
     - The SRAM row draws about 2.5 W/mm2, and a scaled kit figure gave
       4.2% drop against 3%. The grid had no M7 straps.
     - medium
     - M7 straps, a denser M8 and M9 mesh over the row, and bumps modelled
       as points along the M9 straps under each pad.
     - Sign-off IR-drop check with the bump sites as sources: the IR check passes on route-1's database, fed at the 384 VDD and 320
       VSS bump points (whole sign-off run of route-1). Closed.
   * - R14
     - A FIFO of 4 gives 67% of full-rate egress with a credit loop of about
       9.5 clk_fab cycles, and 6 has no margin.
     - medium-low
     - No fix at the low end: no loop that synchronizes in two stages each
       way sustains full rate below 7. The depth stays within 7 to 12.
     - Bench run ``workload`` at the chosen depth; the plan derives the
       credit loop
   * - R15
     - 225 x 169 um is not 4:3, a third of the height is 56.33 um, so banks
       at y = 56.0 overlapped the keep-out, off the M4 track grid.
     - medium-low
     - The floorplan script derives an exact 4:3 outline and keep-out and
       puts the row on the track grid above the keep-out.
     - The floorplan check in CI, seen to fail on an overlapping macro, and
       the same check on the routed database of run route-1: the check
       stops on a script fault there (listed in the pending list). The
       sign-off placement and macros checks pass on route-1.
   * - R16
     - The flop estimate left out about 1,350 flops, and the scheduler path
       was about 840 ps in RVT.
     - medium-low
     - The estimate was corrected, the scheduler is registered, and the
       count is reported against 50,000.
     - The cell-count script on the first synthesis; placed timing
   * - S1
     - Credits return when beats leave the FIFO, not when slots are freed.
       With egress stalled, a sender could send cell 16 of a context whose
       cells 0 to 15 are stored. It was dropped, and the frontier then waited
       at 16 for ever.
     - high
     - The block returns each freed slot's context on the release port in
       ``clk_fab``, and a sender keeps at most 16 unreleased cells a context.
       The drop stays for senders that break the rule.
     - Bench runs ``workload`` and ``backpressure`` (senders obey releases,
       no drop allowed); the message model
   * - S2
     - Lone cells that had aged 16 cycles went ahead of pairs. With sixteen
       lightly loaded contexts, a busy seventeenth was never served again.
     - high
     - The age rule applies to every context's oldest ready cell, aged
       contexts are served in round robin, and a served context sends a pair
       when two cells are ready.
     - Bench run ``workload`` (bound on the wait of every ready cell)
   * - S3
     - A rate request that went back while a switch was under way could open
       both legs, with clk_core low for 23 ps.
     - high
     - The mux takes a request only when both legs' synchronized enables show
       the previous switch complete, and its held select is reset only by
       both resets together.
     - Bench run ``rate_switch`` (request changed back in mid-switch)
   * - S4
     - An asynchronously asserted reset reached running synchronous logic:
       egress_valid cleared between edges, and the fabric side could miss a
       credit.
     - medium
     - Every domain synchronizes assertion as well as release. egress_valid
       clears asynchronously only when both resets stop clk_core. The fabric
       side sees the core's reset only through the synchronized core-ready
       flag.
     - Bench run ``core_reset`` (credit scoreboard); crossings check
   * - S5
     - With both resets asserted clk_core stopped, so the core was never
       reset, and the fabric side restarted before the core.
     - medium
     - The core reset synchronizer is set asynchronously while both resets
       are asserted, and the planes stay flushed until the core-ready flag,
       set only after the core has been clocked through reset, reaches
       clk_fab.
     - Bench run ``reset_sweep`` (both resets swept across a transfer between
       clocks, credit scoreboard)
   * - S6
     - Egress data was constrained against clk_core only, while the
       receiver captures it with egress_clk, which may reach its pin at
       another time.
     - medium
     - The SDC constrains the egress outputs and egress_ready against
       egress_clk as propagated to its pin, setup and hold, in both
       functional modes, beside the clk_core budgets.
     - Sign-off timing in full and reduced mode (routed run)
   * - T1
     - Review of the read path change. The scheduler held a lone cell while
       any cell of its context was arriving, not only its successor. With
       cells 3 and 5 of a context arriving one and two cycles after cell 0,
       cell 0 waited two cycles, and with the channel register its first
       beat would leave 10 cycles after its pop.
     - high
     - The hold applies only when the successor's slot has an arrival
       pending, as the specification states. The worst case is then 9
       cycles.
     - Bench run ``latency``
   * - T2
     - Review of the read path change. The stage from the channel registers
       to the egress register had no budget, and with route-1's stage delays
       and its 268 ps of clock skew it would miss setup by about 170 ps.
     - high
     - The OR is chained through the channels, one OR2 a channel, so each
       gate drives about 50 um. The clock trees are rebuilt to the skew
       target.
     - Sign-off setup at SS in full mode, channel register to
       ``egress_data``
   * - T3
     - Review of the read path change. If the four channels were ORed in the
       east strip, 1,024 wires would cross bank 7 on M6, more than its
       tracks over an 84 um bank after the power straps and the router's
       derating.
     - medium
     - The chain nets are kept through synthesis, so 256 wires cross each
       bank.
     - Global-route congestion report
   * - W1
     - Review of the registered first-beat lookup. The head of a context is
       freed in the cycle before a cell at head + 16 is checked. A lookup of
       head and occupied as they stand in that earlier cycle drops the cell,
       which the present check accepts. No run before this review made a free
       in the cycle before a check decide it, so such a lookup passed every
       run.
     - high
     - The lookup reads the next state of the context, the D values of head
       and occupied, which hold every free, accept and cut of the lookup
       cycle.
     - Bench run ``latency,window_edge``: ``window_edge`` (next-state head
       and release lookup), with the head freed one edge before, at and one
       edge after the pop edge of cells at head + 15 to head + 18. Seen to
       fail without the lookup cycle's free, at the ports (``CELLS_ACCEPTED``
       one short) and on the lookup assertion (record First-beat check
       pipeline runs)
   * - W2
     - Review of the registered first-beat lookup. A pair from the head is
       freed in the cycle before the check. Counted as one cell, it moves the
       head by one and frees one slot, so a cell at head + 17 is dropped.
     - medium
     - The next head adds 2 for a pair, and the release mask holds both
       slots, slot 15 wrapping to slot 0.
     - Bench run ``latency,window_edge``: ``window_edge`` (pair free in the
       next-state lookup), with heads from 236 across the wrap to 4. Seen
       to fail with a pair free counted as one, at the ports and on the
       lookup assertion (record First-beat check pipeline runs)
   * - W3
     - Review of the registered first-beat lookup. A first beat waits in its
       plane's popped register behind a beat that waits for its bank. With a
       lookup made only when the beat is popped, a cell at head + 16 held
       across the free of its head is dropped, and a duplicate held while a
       lower plane takes its slot is accepted as well, so the slot is written
       twice. With a lookup keyed by the FIFO head alone, the held beat is
       judged by the sideband of the beat behind it.
     - high
     - A second lookup for each plane is keyed by the popped register and is
       taken whenever the beat is held (popped_valid and x1_hold), so each
       held cycle is judged on its own state, as now.
     - Bench run ``backpressure,held_check``: ``held_check`` (held-beat
       relookup keyed by the popped register), with 18 first beats held
       behind the reads of a stalled dispatch. Seen to fail at the ports,
       in every kind of trial, when a held beat keeps its result from the
       pop (record First-beat check pipeline runs)
   * - W4
     - Review of the registered first-beat lookup. With the next state looked
       up, the bypass of the check cycle's accepts and cuts looks redundant.
       It is not: an accept or cut decided in the lookup cycle reaches
       occupied only at the end of the check cycle. Without the bypass, two
       copies of a cell on two planes one core cycle apart are both accepted,
       and a cell one cycle behind a cut of its slot is dropped.
     - high
     - The accept and cut bypass of the check cycle stays.
     - Bench run ``errors,slot_race,drop_counts``: ``slot_race`` (accept and cut bypass
       of the check cycle) and ``errors``. Without the bypass the run fails
       at the ports in ``errors`` with every assertion off, and without the
       cut bypass alone ``slot_race`` fails at the ports (record First-beat
       check pipeline runs)
   * - W5
     - Review of the registered first-beat lookup. An accept or cut decided
       two cycles before the check is written into occupied at the end of the
       lookup cycle. A lookup of occupied as it stands accepts the second
       copy of a cell, or drops a cell behind the cut of its slot.
     - medium
     - The next state of occupied holds the accept and cut masks of the
       lookup cycle.
     - Bench run ``errors,slot_race,drop_counts``: ``slot_race`` (next-state occupied
       for accepts and cuts) and ``errors`` for accepts. Without them the run
       fails at the ports in ``errors``, for the cuts alone too, with the
       array's assertions off (record
       First-beat check pipeline runs)
   * - W6
     - Review of the registered first-beat lookup. With its FIFO empty, a
       plane's lookup register loads in every cycle and samples the FIFO
       entry at the read pointer while clk_fab writes it, through the read
       mux, the context select and the compare. The value is never used,
       because popped_valid is low in the next cycle, but nothing
       synchronized qualifies the crossing, and the register can go
       metastable.
     - medium
     - The FIFO-keyed result registers load through a clock gate opened by
       beat_valid, which follows from the FIFO's synchronized write pointer,
       as the popped register loads only with beat_pop. A held beat keeps a
       result of its own, so the register needs no load while it is held.
     - Crossings check of sign-off. The gate is structural and no bench run
       covers it. The RTL opens it on ``beat_valid``, as the plan states
   * - D1
     - Placement run place-11 read -4.9 ps in full mode at SS, and 627 of
       its 708 endpoints under the +45 ps closure target lay in the
       dispatch scheduler's loop. The arrival events and the starvation
       flags passed through the slot lookup after the issue pointer and
       through the bank decode into the 32-way round robin, and the grant
       then chose the next issue pointer, ready flags and age of its
       context in the same cycle.
     - medium
     - The scheduler starts from registers and ends on registers. Each
       plane's X1 slot is compared a cycle ahead with the three slots after
       the issue pointer, and the size of the cycle's grant picks one
       match. The issue pointer is also kept as a one-hot bank. Every state
       that a grant moves is registered as it stood before the grant,
       beside the grant's size, and the next cycle applies the grant. The
       arrival slots are registered once for each group of eight contexts,
       and the banks take write data and address from the plane pick, so
       the read command reaches only the write enables. Cycle behaviour at
       the ports and the latency of 9 cycles are unchanged.
     - Every bench run, with the assertions on the partner match, the
       issue bank, the ready flags and the age. Each assertion was seen to
       fail in the ``workload``, ``latency`` and ``window`` runs on an RTL
       copy without its part of the grant's bypass (closure record, sixth
       pass). At the ports, bench run ``latency`` sends a pair one core
       cycle apart on every context and every plane of its second cell,
       each to an idle context, which reaches only the match after the
       issue pointer; and a pair followed by two cells popped on the next
       two core edges on eight contexts, which reaches the match three
       after it and failed at the ports on a copy that used the first
       match after a pair. The match two after the issue pointer, used
       after a lone grant, is covered by its assertion only: a copy using
       the wrong match there, with the assertion removed, passed every
       bench run (listed weakness). A reviewer with no part in the change
       worked seven cases through it (a pair granted with its next cell
       arriving in that cycle or the next; a lone grant while its partner
       arrives; a grant and a free of one context, then a first beat on the
       freed slot; grants in two consecutive cycles; ``write_starved`` with
       the issue bank moving; a read command against a plane's bank pick;
       reset) and found each to hold, and ran the cores before and after
       the change side by side on the same random input, 297 runs of
       150,000 cycles over 12 traffic mixes with resets, with no
       difference at any port (a harness outside the repository). Placed
       timing at SS in full mode (place-14)
