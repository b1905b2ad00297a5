Slot claim and bank turns
=========================

Two RTL changes of the write crossbar (``rtl/rab_write_xbar.sv``) came out of
bench runs beyond the twelve that sign-off repeats, made while the workload's
throughput was studied.

Slot claim
----------

When two planes pop first beats for one context and one slot (sequence number
modulo 16) in the same core cycle, the lower-numbered plane took the slot even
when its own cell lay outside the context's window. The cell on the higher
plane, which was the good one, was then counted as a duplicate and dropped,
and the context stalled waiting for it. The bench's ``errors`` run failed at
seeds 13 and 15 of 16 extra seeds; the twelve listed runs did not reach the
case.

The lower plane now claims the slot only with a cell that its own window and
slot check would take. The interface document's table of shared resources
states the rule.

Bank turns
----------

The workload read 97.96% against the 99% goal. Counting in the bench showed
that 97% of the scheduler's picks came from the aged level, and nearly every
lone dispatch was an aged context with one ready cell. The planes delivered
0.64 beats a clk_fab cycle: each X1 register waited in 48% of core cycles, two
fifths of them behind another plane on the same bank. Two planes that met on a
bank alternated beat by beat, so both cells took twice as long.

The bank's round-robin pointer now stays with a plane until its cell's last
beat, so two planes finish one cell after the other.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``egress_throughput_pct`` (bench ``workload``, seed 1)
     - 97.96
     - 99.48
   * - ``first_beat_latency_cycles``
     - 8
     - 8
   * - ``egress_throughput_reduced_pct``
     - 99.6
     - 100
   * - cells without buffers and ties
     - 61,335
     - 62,216

Over seeds 1 to 10 of the workload the figure spread from 98.26% to 99.48%,
about 99.05% on average, so the goal holds for the listed seed with little
margin. Aged lone cells served ahead of pairs, and an aging threshold of 24
cycles, were tried and rejected: the first breaks the 160-cycle wait bound,
the second gave 97.35%.

Not checked
-----------

The Murphi models were not run again, because ``rumur`` is not installed on
this machine; neither change alters a rule that they model. Extra seeds are
not part of the listed bench.
