Quilotoa-RAB plan
=================

Quilotoa-RAB is the fabric cell reassembly buffer of one 200G egress port
group. Four fabric planes deliver 64-byte cells out of order. The block writes
each cell into the SRAM bank chosen by its sequence number, tracks which cells
of each of 32 contexts have arrived, and sends the in-order prefix of every
context out of a 256-bit egress port. It is one flat level,
``quilotoa_rab``, implemented in ASAP7 on one routed database that closes the
full-rate, reduced-rate and scan-shift modes. What you see at the ports and
registers is in the interface document; this plan covers how the block is
built.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``rab_plane_rx`` (x4)
     - clk_fab
     - port register, count of the sender's credits, credit return, discard
       while disabled or while the core is not ready
   * - ``rab_cdc_fifo`` (x5)
     - clk_fab / clk_core
     - asynchronous FIFO with Gray pointers over 2 x depth. Four carry beats
       from the planes (8 entries of 143 bits). One carries releases from the
       core to the fabric side (4 entries of 7 bits)
   * - ``rab_core``
     - clk_core
     - the core datapath: crossbar, context array, dispatch, banks, counters
   * - ``rab_write_xbar``
     - clk_core
     - X1 framing and the first-beat check request, X2 per-bank arbitration
       and the bank write registers
   * - ``rab_context_array``
     - clk_core
     - per context: present, busy and eop bits for 16 slots, head, issue and
       frontier; the registered X1 lookup and the arrival merge
   * - ``rab_dispatch``
     - clk_core
     - pair scheduler, read commands, 8:2 read mux, egress queue and output
       register, release events
   * - ``rab_bank`` (x8)
     - clk_core
     - wrapper around one ``fakeram_256x128``
   * - ``rab_regs``
     - clk_fab
     - AHB-Lite slave, control, status, interrupt
   * - ``rab_read_bridge``
     - clk_fab / clk_core
     - request and acknowledge handshake for reads of core-domain registers
   * - ``rab_event_sync``
     - clk_core / clk_fab
     - carries a core-domain event pulse into a ``clk_fab`` pulse by handshake
   * - ``rab_clock_mux``
     - pll_hi / pll_lo / clk_fab
     - held rate select and the glitch-free mux
   * - ``rab_clock_gate``, ``rab_sync``, ``rab_reset_sync``,
       ``rab_scan_mux``
     - any
     - cell wrappers: clock gate with test enable, two-flop synchronizer,
       reset synchronizer with test bypass, clock mux for scan

Core boundary
~~~~~~~~~~~~~

``rab_core`` holds everything that runs on ``clk_core`` apart from the read
sides of the FIFOs. The beat format in every plane FIFO is
``{sop, eop, ctx[4:0], seq[7:0], data[127:0]}`` (143 bits).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clk_core after the scan mux
   * - ``reset_n``
     - in
     - 1
     - synchronized core reset, used synchronously
   * - ``egress_clear_n``
     - in
     - 1
     - both-resets condition, clears ``egress_valid`` and the egress queue's
       valid bits asynchronously
   * - ``test_mode``
     - in
     - 1
     - opens every clock gate
   * - ``beat_valid``
     - in
     - 4
     - plane FIFO n is not empty
   * - ``beat_data``
     - in
     - 4 x 143
     - head entry of each plane FIFO
   * - ``beat_pop``
     - out
     - 4
     - takes the head entry of plane FIFO n
   * - ``release_valid``, ``release_ctx``, ``release_count``
     - out
     - 1, 5, 2
     - release event into the release FIFO
   * - ``release_full``
     - in
     - 1
     - the release FIFO cannot take an event; dispatch starts no new cell.
       It comes from a flop that counts with the read pointer of the cycle
       before, so it may stay set one cycle after an entry frees
   * - ``egress_*``
     - 
     - 
     - egress port signals, as at the top (without ``egress_clk``)
   * - ``status_addr``
     - in
     - 7
     - word address (``haddr[8:2]``) of a core-domain register, held steady by
       the read bridge while it reads
   * - ``status_data``
     - out
     - 32
     - that register's value, from registers through logic only
   * - ``event_window``, ``event_duplicate``, ``event_framing``
     - out
     - 1 each
     - one-cycle pulses, at most one of each kind a cycle

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - pll_hi
     - port on the PLL keep-out's boundary
     - 888.9 ps
     - clocks only its mux leg
   * - pll_lo
     - port on the PLL keep-out's boundary
     - 1333.3 ps
     - asynchronous to pll_hi
   * - clk_core
     - generated at the output of ``rab_clock_mux``
     - 888.9 / 1333.3 ps
     - master pll_hi in ``full``, pll_lo in ``reduced``
   * - egress_clk
     - generated on the output port ``egress_clk``
     - as clk_core
     - clk_core forwarded to the egress receiver
   * - clk_fab
     - port on the north edge
     - 1111.1 ps
     - planes' write side, release port, AHB-Lite, registers
   * - scan_clk
     - port on the west edge
     - 5 ns
     - replaces clk_core and clk_fab through ``rab_scan_mux`` in ``shift``

Clock mux
~~~~~~~~~

Each leg of ``rab_clock_mux`` synchronizes "select this leg and the other leg
is off" in two rising-edge stages and a third stage on the falling edge of its
own clock, which drives the enable of a clock gate on that leg. The OR of the
two gated clocks is ``clk_core``. The select comes from a held select flop in
``clk_fab``, which takes ``CTRL.RATE_REDUCED`` only when the two legs'
enables, synchronized back into ``clk_fab``, show that the previous switch has
completed: the selected leg open and the other closed. The held select and
the leg registers are reset only while both resets are asserted, so neither
reset alone can change the select in mid-switch. The held select is cleared
synchronously, from the both-resets condition passed through a two-stage
reset synchronizer in ``clk_fab``, because ``STATUS`` shows it on
``ahb_hrdata`` and must change only on a ``clk_fab`` edge.

Resets
~~~~~~

- ``rab_reset_sync`` for ``clk_fab`` takes ``fab_rst_n`` and synchronizes
  assertion and release in two stages.
- ``rab_reset_sync`` for ``clk_core`` takes "either reset asserted" and
  synchronizes assertion and release in three stages. While both resets are
  asserted its stages are set asynchronously, because ``clk_core`` is then
  stopped and the core must still be in reset when the clock starts again.
- The leg registers of the clock mux are cleared asynchronously while both
  resets are asserted, and released through a synchronizer on their own
  clock.
- ``core_ready`` is a ``clk_core`` flop, cleared asynchronously by either
  reset and set by the first ``clk_core`` edge after the core's synchronized
  reset is released. It stops the core's pops from the plane FIFOs and its
  pushes into the release FIFO at once, before the fabric side flushes its
  pointers, so no side acts on a pointer that jumps at a flush. It is
  synchronized into ``clk_fab``, where it holds the planes and the FIFO write
  pointers in their flushed state.
- ``egress_valid`` and the egress queue's valid bits are cleared
  asynchronously only by the both-resets condition.
- With ``test_mode`` high, every synchronized reset follows its port.

Cells that the SDC and the flow name
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-path cells are kit cells instantiated in the wrappers, so that their
names survive synthesis.

.. list-table::
   :header-rows: 1

   * - instance (flat name)
     - cell
     - role
   * - ``u_clock_mux.u_gate_hi.u_icg``, ``u_clock_mux.u_gate_lo.u_icg``
     - ``ICGx1_ASAP7_75t_R``
     - leg gates
   * - ``u_clock_mux.u_or``
     - ``OR2x2_ASAP7_75t_R``
     - mux output; clk_core is generated at its ``Y``
   * - ``u_scan_mux_core.u_mux``, ``u_scan_mux_fab.u_mux``
     - ``AO22x2_ASAP7_75t_R`` with ``u_inv`` (``INVx1_ASAP7_75t_R``)
     - scan clock muxes

Pipeline
--------

Bank ``seq[2:0]`` holds cell ``seq`` of context ``ctx``, beat ``b`` at word
``{ctx, seq[3], b}``. A cell is accepted while ``(seq - head) mod 256`` is
below 16 and its slot is neither stored nor busy. Each cycle the frontier
moves over stored slots by at most min(8, head + 16 - frontier), so it never
passes the window. A slot is freed when the read command for its last beat is
issued, so a new cell never overwrites a beat that has not been read, and the
release event is sent then.

The latency of a cell that moves a frontier counts from the core edge at which
its last beat is popped (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - X1 register
   * - 2
     - X2 grants the bank, bank register loaded, arrival event registered
   * - 3
     - SRAM write; the context array merges the cycle's arrivals and moves
       the frontier
   * - 4
     - scheduler registers the chosen dispatch
   * - 5
     - read command in the bank registers
   * - 6
     - SRAM read (218 ps access)
   * - 7
     - each channel's pair of banks selected into its channel register
   * - 8
     - channels ORed from channel to channel into the egress output
       register, ``egress_valid``

That is 8 cycles against the limit of 9, and the bench measures 9 with its
own count of the pop edge. The scheduler sees the registered
arrival events one cycle before the merge, and holds a lone cell for one cycle
when its successor's event is pending, so two cells that complete a cycle
apart leave as one pair.

First-beat check
~~~~~~~~~~~~~~~~

Each plane's popped beat waits in its popped-beat register in the north
strip, and a first beat is checked in the cycle in which it moves on into X1.
The check needs the context's head and the slot's busy bit as the context
array holds them in that cycle. The array looks them up a cycle ahead and
registers the result beside itself, so that the check cycle only carries two
bits a plane back across the bank row.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - before the check
     - The array selects the row of the context of each plane FIFO's head
       entry and applies to it the accepts, cuts, free and head move that its
       own registers take at the next edge. The head, the window bit and the
       busy bit are registered while the FIFO shows the entry. A second
       result, for the beat that stays in the popped-beat register, keeps
       the beat's distance from the head and its busy bit, and is moved on
       by the same events.
   * - check
     - A registered hold flag picks the result of a newly popped beat or of a
       held one. The crossbar bypasses the accepts and cuts registered in the
       cycle before, which the array has not yet taken, adds the cuts of the
       same cycle (below), and lets the lowest plane claim a slot.

The events are applied after the row select, each compared with the
entry's context and slot, because the array's own next-state nets are among
its latest signals. A free of the check cycle itself is not seen, as the
window rule of the interface states. The FIFO head entry is a ``clk_fab``
word, so its result register is clocked only while the synchronized write
pointer shows the entry, as the popped-beat register is with ``beat_pop``.
The hold flag is registered, which keeps the late bank grant off the lookup.
In every cycle with a popped beat, an assertion compares the registered
distance, window and busy bits with a direct lookup of the array.

A ``sop`` that cuts its plane's open cell frees that cell's slot for every
first beat checked in the same cycle, on its own plane and on the others, so
a cell sent again on another plane in that cycle is accepted and not dropped
as a duplicate. This holds only when the cutting ``sop`` itself moves on in
that cycle. Its plane's X1 is then empty or granted, so every earlier beat of
the cut cell has left X1 and none can be written into the reused slot. A
cutting ``sop`` held behind its plane's X1 frees nothing until it moves on.
When several first beats meet on the freed slot, the lowest plane wins as
usual.

Sizing
------

Full-rate egress carries two 128-bit beats a core cycle, 2.25 G beats/s, so
each plane must deliver 0.625 beats a ``clk_fab`` cycle. Reduced rate needs
0.417. The credit loop, counted in ``clk_fab`` cycles at full rate, is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - port register
     - 1
   * - FIFO write
     - 1
   * - write pointer through two ``clk_core`` stages and the pop (3 core
       cycles)
     - 2.4
   * - read pointer through two ``clk_fab`` stages, with phase
     - 2 to 3
   * - credit register
     - 1
   * - sender turnaround
     - 1
   * - total
     - 8.4 to 9.4

A depth of d entries therefore gives about d / 9.4 beats a cycle. Depth 8
gives 0.85, which is 36% above the need and covers bank conflicts. Depth 7
gives 0.74, and below 7 no credit loop that synchronizes in two stages each
way can sustain full-rate egress, so ``FIFO_DEPTH`` may move only within 7 to
12, though the requirement accepts 4 to 12.

Each step of depth costs four entries of 143 bits, about 570 flops and 600
further cells, so depth moves the cell count more than any other parameter.

The first synthesis at depth 8 has 11,960 flops, 49,317 logic cells and 58
clock gates, 61,335 cells without buffers and ties, which is 123% of the
50,000 estimate. The context array alone is about 24,000 cells, twice its
estimate. The count would call for a depth below 7, which cannot sustain
full rate, so the depth stays at 8 and the planned size is corrected to about
62,000 cells. The frozen RTL, with the slot-claim fix and the bank turns by
cell, has 11,960 flops, 50,198 logic cells and 58 clock gates, 62,216 cells
without buffers and ties (124%). At depth 8 the workload reads 99.48%.

The bench's ``workload`` test was run at depth 7 and at depth 8 for seeds 1 to
20 (the FIFO depth record under ``runs/``). With the bench before its
power-on reset was cut to 16 ns, depth 7 averages 98.62%, with 4 of 20 seeds at
99% or more, and depth 8 averages 99.12%, with 14 of 20. Depth 7
misses the 99% goal, so the depth stays at 8. Note that depth 8 met the goal
only on average: the figure of one run moves by about a point with the seed
and with the start time of the traffic, since the window sees the buffer fill
(the seed-1 throughput record under ``runs/``).

Floorplan
---------

The outline is an exact 4:3 rectangle, grown in steps of one row height
(0.27 um) until the core less the PLL keep-out holds the synthesized cells and
the SRAMs at 54% utilization. The core margin is 1.08 um on every side. The
keep-out takes the south-west quarter of the width and third of the height.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at synthesis (depth 8)
     - 8,812.7 um2
   * - SRAMs, eight ``fakeram_256x128``
     - 11,235.8 um2
   * - core less keep-out at 54%
     - 37,127.0 um2
   * - outline
     - 235.44 um x 176.58 um, 41,574.0 um2
   * - PLL keep-out
     - 58.86 um x 58.86 um at the south-west corner
   * - utilization set by the outline
     - 53.7%

The outline's area, 41,574.0 um2, is the value that joins the locked limits
as a goal on die_area_um2 at RTL freeze.

Only the power grid crosses the keep-out: it carries a placement blockage and
routing obstructions on M1 to M7. pll_hi and pll_lo enter on M4 at its
north-east corner, where the clock mux and the core scan mux are placed and
fixed.

The eight banks stand in one row directly above the keep-out, flush with the
west core edge, with their lower edge on the M4 track grid (y = 58.896 um).
Banks 2k (mirrored, pins east) and 2k+1 (pins west) face a 15 um channel, and
the pairs abut, so the row is 193.76 um wide and leaves an east strip for
dispatch and egress. The channels hold the bank registers and the first level
of the read mux. The FIFOs, the plane ports and the X registers are placed in
the north strip, and the context array and scheduler south of the row.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
   * - north
     - plane 0, plane 1, clk_fab, fab_rst_n and the release port, plane 2,
       plane 3, west to east
     - M5
   * - east
     - egress lane 0, egress control and egress_clk, egress lane 1, south to
       north
     - M4
   * - south
     - AHB-Lite and irq, east of the keep-out
     - M5
   * - west
     - core_rst_n, scan_clk, test_mode, scan_en, scan_in, scan_out, above the
       keep-out
     - M4

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width / pitch (um)
   * - M1, M2
     - rails
     - 0.018 / 0.54
   * - M5, M6
     - straps
     - 0.12 / 5.4, 0.288 / 5.4
   * - M7
     - straps
     - 0.544 / 10.8
   * - M8
     - mesh, doubled over the SRAM row
     - 1.6 / 10.8
   * - M9
     - mesh under the bumps
     - 1.6 / 8.0
   * - M5 over each SRAM
     - macro straps to its M4 pins
     - 0.12 / 2.7

The block's M9 is the top of the chip's grid, so the 3% drop budget covers
the path from the flip-chip bump to the cell. The SRAM row draws about
2.5 W/mm2 (eight banks at 5 mW over 193.76 um x 84 um). For a mesh fed at
points the drop grows with the square of the bump pitch; scaling the kit's
figure of 1.3% at 1.6 W/mm2 and 50 um gives the budget less 0.2% for the
block's own grid at 59 um. Each supply therefore has bumps on a 40 um square
lattice, the VSS lattice offset by 20 um in x and y, with 16 um pads. Each pad
is centred on an M9 strap of the other supply, and the sign-off drop check is
fed at points every 2 um along the two straps of the pad's own net that run
fully under it. The power grid script writes these points, and
``signoff/quilotoa_rab.sources.toml`` holds the copy that sign-off reads.

Clock trees
~~~~~~~~~~~

clk_core starts at the mux by the keep-out's north-east corner and passes the
core scan mux beside it. A BUFx24 beside the scan mux drives the trunk to the
tree's root, because the scan mux's AO22 alone left a 260 ps slew on that
wire. The tree builder then builds one tree for both rates from there, and
the clock gates are sized to ICGx4 before it runs, since each drives a
subtree of up to 150 flops. clk_fab starts at its north-edge port, with its
scan mux beside the port. The SRAM clock pins and the egress_clk port are
taken off the tree while it is built and joined to the nearest leaf after.
The targets are 350 ps of insertion delay and 80 ps of skew for both trees in
both functional modes, measured from the mux output and from the clk_fab port.

Rules settled by the model check
--------------------------------

The Murphi models (see the model-check document) forced these rules, which
the RTL follows:

- A first beat is checked once, in its first cycle in X1, and the result
  stays with the cell while it waits for its bank.
- The bypass of the previous cycle's frees moves the head as well as
  clearing the freed slots.
- The frontier moves every cycle, not only on arrivals. It counts the
  cycle's arrivals, and its cap uses the head before any free in the same
  cycle.
- A dispatch's first read command waits for a free entry of the release
  FIFO, and a dispatch once started always finishes.
- A read command is issued only while the egress queue has room for its
  beat, counting beats already read. Slots stay held until the last beat's
  read command.
- The one-cycle hold of a lone cell applies when exactly one cell is ready
  and an arrival event is pending for the frontier slot, aged or not.

RTL freeze
----------

The RTL is frozen at commit 351731c, the RTL of runs place-5, cts-2 and
route-1. After it, every RTL change names the report, review finding or
failing test that needs it. The outline at freeze is 235.44 um x 176.58 um
(41,574.0 um2), from 54% utilization of the frozen RTL's synthesized cells and
the SRAMs.

One change came after the freeze. Run route-1 missed setup by 548.5 ps at SS
on 3,068 endpoints, all on the read from the banks into the egress register
(SRAM access, a select flop fanning out to 1,024 AND gates over the bank row,
the 8:1 OR and the queue mux in one cycle). The read path now has a register
in each bank channel. Each channel registers its own copy of the lane selects,
selects its pair of banks into 256 bits, and the four channels are ORed from
channel to channel on the way east, so only 256 wires cross each bank. The
egress queue has four entries instead of three, because a read holds its
credit for one more edge. Before it was written, the change was reviewed
against the requirements, this plan and the interface, and the findings are
rows T1 to T3 of the design review. The outline stays frozen, and the
synthesized cells now fill 54.9% of the core less the keep-out.

Run route-3 missed setup by 237 ps at SS in full mode. Its worst class was the first-beat check, which took the popped beat's
context from the north strip to the array and back in one cycle, 26 levels
and two crossings of the bank row. The next was the pop loop, which started
at the release FIFO's read pointer synchronized into clk_core. The check's
lookup is now registered a cycle ahead (First-beat check), the release FIFO's
full flag comes from a flop, the dispatch hands its free to the array
decoded, and the counters add in nibbles. Latency is unchanged. The ports
differ only after the release FIFO was full, when a dispatch may start a
cycle later. The same-cycle cut rule (First-beat check) came from a failing
bench run in the same period.

Placement run place-11 missed the +45 ps closure target by 49.9 ps, and most
of its short endpoints lay in the dispatch scheduler's loop (design review,
row D1). The scheduler now starts from registers and ends on registers. Each
context registers a match of every plane's X1 slot against the three slots
after its issue pointer, and the size of the cycle's grant picks the one
that the arrival slot registers hold at the next edge. The issue pointer,
its bank, the ready thresholds and the age are registered as they stood
before the cycle's grant, with the grant's size, and the next cycle applies
the grant from those registers. The arrival slots are registered once for
each group of eight contexts, and the banks take write data and address from
the plane pick, which the read command only masks in the write enable. These
are retimings, so the ports see the same cycles and the latency stays at 9.
