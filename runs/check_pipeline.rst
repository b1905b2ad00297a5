First-beat check pipeline runs
==============================

The design review rows W1 to W5 and R7 name the bench runs that cover the
registered first-beat lookup and the same-cycle cut rule (plan, Pipeline,
First-beat check). Each part of that logic was undone in its own scratch copy
of the RTL, outside the repository, and the runs of ``design.json`` were run
on every copy. A covering run counts only if it fails on the copy and passes
on the unmodified RTL.

How the runs were made
----------------------

The bench is built with Verilator 5.046 as sign-off builds it
(``--binary --timing``, timescale 1ns/1ps), from the files of ``design.json``,
with the project's SRAM and clock-gate models and the kit cells of the clock
wrappers modelled from Liberty, as ``scripts/check_random_start.sh`` does. The
C++ is compiled at -O0. Each run takes its plusargs from ``design.json`` and
then ``+period_ns=0.8889``. The four runs used are:

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
   * - A
     - ``+test=latency,window_edge,frontier_steps +seed=2``
   * - B
     - ``+test=errors,slot_race +seed=7``
   * - C
     - ``+test=backpressure,held_check +seed=8``
   * - D
     - ``+test=errors +seed=12 +reduced``

Each copy was built twice: as it stands, and without the assertion in the
context array that compares the registered distance, window and busy bits
with a direct lookup. Where a run of the second build then stopped on another
assertion of the array, it was run again with ``+verilator+noassert``, so that
only the testbench's checks at the ports judge it. All four runs were run on
every build. The copies change one part each:

.. list-table::
   :header-rows: 1

   * - part
     - change in the copy
   * - W1
     - the FIFO-head lookup ignores the free and head move of the lookup
       cycle (``moved`` forced low for that entry)
   * - W2
     - the lookup counts a pair free as one cell (no second released slot,
       a step of 1)
   * - W3
     - no second result: a held first beat keeps the result used at its pop
   * - W4
     - no bypass of the accepts and cuts registered in the cycle before the
       check (``accept_hit`` and ``cut_hit`` removed)
   * - W4, cut alone
     - ``cut_hit`` removed, ``accept_hit`` kept
   * - W5
     - the FIFO-head lookup ignores the accepts and cuts of the lookup cycle
   * - W5, cut alone
     - only the cuts of the lookup cycle are ignored
   * - R7
     - a cutting ``sop`` of another plane frees nothing in its own cycle
       (``other_free`` removed)

In W1 and W5 the result held for a beat in its popped register still takes
the events, because W3 covers that path. You can repeat a part by making its
change in copies of ``rtl/rab_context_array.sv`` and ``rtl/rab_write_xbar.sv``
and building the bench from them as above. The two "cut alone" copies were
built only without the lookup assertion.

Results
-------

.. list-table::
   :header-rows: 1

   * - part
     - run
     - with assertions
     - lookup assertion removed
     - every assertion off
     - first error at the ports
   * - none
     - A, C, D
     - pass
     - pass
     - not run
     - none
   * - none
     - B
     - pass
     - pass
     - pass
     - none
   * - W1
     - A
     - fail, lookup assertion at 2652 ns
     - fail
     - not needed
     - ``3138.563 ns ERROR window_edge: ctx 12 head cell from seq 236 freed at
       the pop edge of seq 251 to 253 CELLS_ACCEPTED: read 0x00000162 from
       0x040, expected 0x00000163``
   * - W2
     - A
     - fail, lookup assertion at 2652 ns
     - fail
     - not needed
     - ``3300.623 ns ERROR window_edge: ctx 12 head pair from seq 237 freed at
       the pop edge of seq 253 to 255 CELLS_ACCEPTED: read 0x0000016a from
       0x040, expected 0x0000016b``
   * - W3
     - C
     - fail, lookup assertion at 76 ns
     - fail
     - not needed
     - ``7147.883 ns ERROR held_check: first beat at head + 16 held on plane 0
       while the head is freed CELLS_ACCEPTED: read 0x00000698 from 0x040,
       expected 0x00000699``
   * - W4
     - B
     - fail, slot assertion at 1208 ns
     - fail, slot assertion at 1208 ns
     - fail
     - ``1218.336 ns ERROR errors: ctx 23 seq 3 beat 0 lane 0 data ef01a857...,
       expected d59018b5...``
   * - W4, cut alone
     - B
     - not built
     - not run
     - fail
     - ``9876.336 ns ERROR slot_race: egress idle at core cycle 11099 while
       ctx 17 seq 127 has been stored since core cycle 11090``
   * - W5
     - B
     - fail, lookup assertion at 1307 ns
     - fail, slot assertion at 1308 ns
     - fail
     - ``1316.016 ns ERROR errors: ctx 23 seq 4 eop[0] 0, expected 1``
   * - W5, cut alone
     - B
     - not built
     - fail
     - fail
     - ``1514.928 ns ERROR errors: egress idle at core cycle 1683 while ctx 27
       seq 4 has been stored since core cycle 1674``
   * - R7
     - B
     - fail
     - fail
     - fail
     - ``9822.168 ns ERROR slot_race: egress idle at core cycle 11038 while
       ctx 17 seq 125 has been stored since core cycle 11029``
   * - R7
     - D
     - fail
     - fail
     - not needed
     - ``1920.152 ns ERROR errors: egress idle at core cycle 1432 while ctx 27
       seq 1 has been stored since core cycle 1423``

The lookup assertion is the one in the context array that compares the
registered result with a direct lookup. The slot assertion is the array's
check that no accept lands in an occupied slot. With the lookup assertion in
place, W1, W2, W3 and W5 stop on it in all four runs. W4 and R7 lie outside
the lookup, so it never fires for them. Run D also catches W4 and W5 at the
ports (at 1551.188 ns and 1677.728 ns with every assertion off). With the
lookup assertion removed, W1 and W2 are seen only by run A and W3 only by
run C.

Run B and the same-cycle cut
----------------------------

The first set of runs was made on commit ce2ebf9, where ``slot_race`` still
expected a copy that meets a cut in its own core cycle to be dropped as a
duplicate, the rule before commit 442227e. Run B then failed on the
unmodified RTL at its second trial (``9805.296 ns ERROR slot_race: ctx 17 seq
125 eop[0] 1, expected 0``) and passed on the R7 copy. The test now expects
the copy to be taken, as the interface's shared-resources table states, and
puts the cut on the lower plane in that trial, since the bench's model takes
the planes of one ``clk_fab`` cycle in turn. Run B was then repeated on the
unmodified RTL and on the R7, W4, W4 cut-alone, W5 and W5 cut-alone copies
with the bench of that change. The rows of run B above are from that repeat.
The W4 and W5 rows with every assertion off fail in ``errors`` before
``slot_race`` starts, as in the first set.

What went unchecked
-------------------

- A cut on the higher plane that meets a copy on a lower plane in one core
  cycle is taken by the RTL and is a duplicate in the bench's model, which
  takes the planes of a ``clk_fab`` cycle in turn. No run drives that order.
- W4 and W5 are caught at the ports by ``errors``, not by ``slot_race``, in
  the listed runs. Without the lookup assertion they first stop on the slot
  assertion, and only with every assertion off does the scoreboard speak.
- W6, the clock gate of the lookup capture, is structural and is left to the
  crossings check of sign-off, which was not run here. The RTL opens the gate
  while the FIFO shows the entry (``beat_valid``), as the plan and the fix
  column of W6 state.
- Only the seeds of ``design.json`` were run.
