Protocol model check
====================

The block's main job is the ordering rule of the fabric's cell stream, so that
rule is model-checked in two small Murphi models. The messages model covers
the protocol between the sender, the plane FIFOs, the window check, the store,
the frontier, dispatch and the release back to the sender, with every step
atomic. The pipeline model covers the core pipeline cycle by cycle, from the
FIFO head through X1, X2, the banks, the context array and the scheduler to
the read commands, the slot free and the release. The messages model runs at
the smallest size at which requests collide. The pipeline model has one
context, because with two it does not finish in the time limit.

Running the check
-----------------

Run ``make model``. It calls ``scripts/run_models.sh``, which generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16 -std=c11`` and runs it on
4 threads. Scratch files and the logs go to ``build/model/``. The script
prints the cover counts and the state count of each model, then ``PASS`` or
``FAIL``, and it exits non-zero on any error. A model that runs past 300 s
fails. You can change the thread count with ``MODEL_THREADS`` and the limit
with ``MODEL_TIME_LIMIT``. The check is not part of CI.

On a failure the log holds the error and the trace that leads to it, one
``Rule`` line for each step (each core cycle in the pipeline model), followed
by the state variables that changed.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - design
     - messages model
     - pipeline model
   * - planes
     - 4
     - 2
     - 2
   * - contexts
     - 32
     - 2
     - 1
   * - window (slots per context)
     - 16
     - 4
     - 4
   * - sequence numbers, modulo
     - 256
     - 12
     - 12
   * - plane FIFO
     - 8 beats
     - 2 cells
     - the head entry only
   * - beats per cell
     - 4
     - 1 (a cell is one message)
     - 2
   * - banks
     - 8 (sequence mod 8)
     - 
     - 2 (sequence mod 2)
   * - frontier advance per cycle
     - 8
     - unbounded
     - 2
   * - lone-cell age limit, write age limit
     - 16, 8 cycles
     - 
     - 2, 2 cycles
   * - release FIFO
     - 4 events
     - 2 events
     - 2 events
   * - egress queue
     - 
     - 
     - 2 beats

The sequence modulus is a multiple of the window, as in the design, and larger
than twice the window, so that a cell up to 8 behind the head is still seen as
outside the window and is not taken for a new one.

Messages model
--------------

The sender sends the cells of each context in sequence order, each on any
plane for which it holds a credit, and keeps at most 4 cells of a context
unreleased. The core takes the cells from the two plane FIFOs in any
interleaving and returns a credit for each. A cell in its window whose slot is
free is accepted and its slot becomes busy. The write ends later, in any
order, and the slot then holds the cell. The frontier moves over held cells
and never past head + 4. Dispatch takes one or two cells from the head, frees
their slots, moves the head and queues a release, and it waits while the
release FIFO is full. The sender takes releases in order.

Each of these is an error:

- a cell dropped by the window check or the duplicate check
- a release for more cells than the context has outstanding
- a credit beyond the FIFO depth
- a cell stored in a slot that already holds one
- a dispatch from an empty slot
- a delivered cell that is not the one sent for its sequence number, or that
  was delivered before

The invariants are that a slot never holds two cells, or a cell outside its
window, that every slot below the frontier holds a cell, that the frontier is
at most 4 ahead of the head, and that the block's head leads the sender's by
exactly the releases in flight. The liveness property is that from every state
all queues can drain with every cell delivered and released. This also proves
that no cell is lost, because a lost cell keeps its window from ever
draining.

The run must also reach a context with all four slots held, or it fails.

Pipeline model
--------------

The model follows the latency table of the plan, with every register
updated at the same edge from the values of the cycle before.

.. list-table::
   :header-rows: 1

   * - cycle
     - step in the model
   * - 0
     - The beat at the FIFO head moves into X1 when X1 moves on. A first beat
       takes its registered lookup (head, and the slot's present or busy bit)
       with it.
   * - 1
     - X1 decides the check of a first beat from the lookup, with a bypass of
       the accepts and frees of the cycle before. An accepted slot is busy at
       the next edge. X2 grants each bank: a read command wins, and among
       writes the plane that has waited longest wins, the lower plane on a
       tie. A grant loads the bank register, and the grant of a last beat
       registers an arrival event.
   * - 2
     - The bank register writes the SRAM. The arrivals are merged, and the
       frontier advances over held slots by at most min(2, head + 4 -
       frontier).
   * - 3
     - The scheduler registers its choice: a lone cell that has waited 2
       cycles, then a pair, then a lone cell. A lone cell is held while its
       partner's arrival event is pending.
   * - 4 and 5
     - The read commands for beats 0 and 1 are loaded into the bank
       registers. The read command of the last beat frees the slots, moves the
       head and queues a release. The SRAM read one edge later checks the
       data.

A plane whose write waits holds its beat in X1 and the next beat at its FIFO
head. The egress port takes a beat in any cycle in which ``egress_ready`` is
high and a read beat is waiting, and the release FIFO gives its oldest event
to the sender in any cycle.

The model starts with one of two senders. The first keeps the window rule.
The second keeps it too, but may send one bad cell on plane 1: a repeat of the
last cell it sent, or the first cell past its window. After that it starts no
new cell, and the block drains. The repeat is what brings two first beats for
one slot into the same cycle or into consecutive cycles.

Each of these is an error:

- a cell dropped before the bad cell was sent
- a cell accepted into a slot that is present or busy, or outside its window
- a write to a slot that the cell does not own, or over a beat that has not
  been read
- a read command for a slot that does not hold the cell, a read of a beat
  that was never written, or read data that is not the cell dispatched
- a slot freed out of order, or a release event with the release FIFO full
- a release for more cells than the context has outstanding

The invariants are the same as in the messages model, with issue between head
and frontier. The liveness property is that, with the sender that keeps the
rule, from every state the pipeline, the egress queue and the release FIFO can
empty, with every slot free and every release back at the sender. With the
release hand-over to the sender removed, the model fails this property, as it
should.

These cover points must be reached, or the run fails: the same-slot first beat
caught by the accept bypass, same-slot first beats in one cycle, a window
drop, a duplicate drop, the frontier stopped at the window end, a lone cell
held for its partner, and the sender waiting for a release while egress is
stalled.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on 4 threads
     - result
   * - messages
     - 4,819,263
     - 26,062,846
     - 143 s
     - no error
   * - pipeline
     - 1,127,059
     - 7,124,849
     - 75 s
     - no error, every cover reached

Neither model found a fault in the rules as the plan and the interface state
them. The counterexamples below come from removing one rule at a time from the
pipeline model. Each is short and shows why the rule is needed.

.. list-table::
   :header-rows: 1

   * - rule removed
     - counterexample
     - error
   * - frontier cap (design review R2)
     - Cells 0, 1 and 2 are held and cells 0 and 1 are scheduled as a pair
       but not yet freed. Cell 3 arrives, and the frontier moves from 3 to 5
       over slot 0, which still holds cell 0.
     - frontier 5 ahead of the head
   * - accept bypass (design review R3)
     - Plane 0 sends cell 1 and plane 1 repeats it one cycle later. Plane 1's
       lookup was taken before plane 0's accept, so both are accepted.
     - cell accepted into a busy slot
   * - head in the free bypass
     - Cells 0 and 1 leave as a pair while plane 1 repeats cell 1. Its lookup
       sees slot 1 held and head 0. The bypass clears slot 1 but keeps head
       0, so the repeat passes the window check.
     - cell accepted outside its window (head is 2)
   * - free at the last beat's read command
     - With the slot freed at the first beat's read command, the second
       beat's read finds the slot free.
     - read command for a slot that does not hold the cell
   * - release FIFO check before a dispatch starts
     - Two lone cells leave while the sender takes no release, and the third
       dispatch has no room for its release.
     - release event lost

With no free bypass at all the model also passes, since a cell checked
against the old head and the old slot bit is at worst dropped, and a sender
that keeps the rule never sends such a cell.

Decisions
---------

The plan and the interface leave these points open. The models use the
smallest rule that passes, and the specification should state each one.

.. list-table::
   :header-rows: 1

   * - point
     - rule in the model
   * - when a first beat is checked
     - Once, in its first cycle in X1. The result stays with the beat, and
       with the rest of the cell, while it waits for its bank.
   * - what the free bypass covers
     - The head moves by the freed count and the freed slots read as free,
       both or neither. A free decided in the same cycle as the check is not
       seen, as the interface's window rule already states.
   * - when the frontier advances
     - In every cycle, with or without an arrival, over the slots held after
       the cycle's arrivals. The cap uses the head before any free of the same
       cycle.
   * - release FIFO full
     - The first read command of a dispatch waits for a free entry. A started
       dispatch always finishes, since only it can queue a release before the
       next one starts.
   * - egress backpressure
     - A read command is issued only while the egress queue has an entry for
       its beat, counting beats already read. A dispatch can stop between
       beats, and its slots stay held until its last beat's read command.
   * - lone-cell hold
     - The hold applies when an arrival event is registered for the slot at
       the frontier and the context has exactly one ready cell. It applies
       to an aged lone cell too. It lasts one cycle, since the merge at the
       next edge makes the pair ready.
   * - arbitration in the model
     - Writes: longest wait first, the lower plane on a tie. Contexts: each
       takes its turn. These stand in for the round robin of the plan.

Bench cases
-----------

Each counterexample and each case that the models reach only at their corners
is a testbench case. At full size:

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - full window
     - Head 0, cells 1 to 15 stored, then cell 0. Repeat with cells 0 and 1
       dispatched as a pair and egress held low, then the last missing cell.
     - ``CONTEXT[c]`` frontier stops at head + 16. Cells 0 to 15 leave once
       each, in order. No cell 16 to 23 leaves until it is sent.
   * - same-slot first beats
     - One cell sent on plane 0 and again on plane 1, with the second first
       beat 0, 1 and 2 core cycles after the first, and in the same cycle.
     - The cell leaves once. ``DROP_DUPLICATE`` counts one, and in the same
       cycle the plane 0 copy is taken.
   * - repeat across a release
     - Cells 0 and 1 of a context leave as a pair while the sender repeats
       cell 1, with the repeat's first beat swept over the cycles around the
       release.
     - The repeat is dropped and counted in ``DROP_WINDOW`` or
       ``DROP_DUPLICATE``. No extra cell leaves.
   * - sender waiting on releases
     - ``egress_ready`` low until the sender holds 16 unreleased cells in a
       context and stops, low again in the middle of a dispatch, then high.
       The sender reuses every released slot at once.
     - Every beat's data matches its cell. No deadlock, and every cell leaves
       in order.
   * - slow release side
     - Lone cells at full rate while the release port is slowed (for example
       a ``clk_fab`` well below ``clk_core`` in the testbench).
     - The sum of ``plane_release_count`` equals the cells sent. No release
       is lost.
   * - partner one cycle behind
     - Two consecutive cells whose last beats are taken one core cycle apart.
     - The two leave as one pair.

What the models leave out
-------------------------

The messages model leaves out:

- a sender that breaks the rule. With one bad cell the states passed 20
  million without an end, so drops are errors here and are covered by the
  pipeline model
- a sender that sends a context's cells out of sequence order. The order of
  arrival is still mixed by the two planes and by the free order in which
  writes end
- beats, framing errors, banks and timing
- resets and the clock switch

The pipeline model leaves out:

- a second context. With two contexts it passed 2.2 million states after
  150 s without an end, so the scheduling between contexts is not checked.
  That covers the turn-taking, a lone cell that has aged past another
  context's pair, and a dispatch kept off the bank of a starved write
- the bounds on waiting and latency (160 cycles, 9 cycles) and any
  fairness. The liveness property shows only that the block can drain
- the FIFO body and the clock crossing. The sender fills a FIFO head only
  when the head or X1 is empty, so a plane carries at most 2 beats in 3
  cycles
- the FIFO output register and the egress mux stage, which add latency but
  read no context state
- credits, framing errors, resets and the clock switch
- the drain with the sender that may send a bad cell. The liveness property
  holds by definition for that sender, because proving its drain takes about
  four times as long. A bad cell taken past a gap waits for cells that the
  sender no longer sends, so the drain there can only ask for an empty
  pipeline, no busy slot and no ready cell. A run of an earlier form of the
  model, which asked every state for this drain, passed in 263 s
