Read path in the bank channels
==============================

Run route-1 (RTL of 351731c) missed setup by 548.5 ps at SS in ``full`` mode,
on 3,068 endpoints, all into ``egress_data`` and the egress queue:

.. code-block:: text

   setup/full/SS  -0.5485 ns, u_core.u_dispatch.data_bank0[0]$_DFF_P_/QN to
                  egress_data[112]$_DFF_P_/D; 3068 of 25043 endpoints miss

The path ran, in one cycle, from one select flop (``data_bank0[k]``) through
its buffer tree to 128 AND gates spread over the bank row, then the 8:1 OR of
each lane and the queue mux, about 200 um from bank 0 to the east edge. On the
global routes each stage took 100 to 220 ps, and the gated branches added
268 ps of clock skew.

Change
------

Each bank channel now holds its own copy of the four lane selects of its two
banks and a 256-bit channel register, loaded the cycle after the SRAM read.
The next cycle ORs the four channels from channel to channel (one OR2 a
channel, on nets kept through synthesis) into the egress register or a queue
entry. The queue has four entries, since a read holds its credit for one more
edge. A review of the change before it was written found three faults, now
rows T1 to T3 of the design review: a lone cell was held for any arrival of
its context (fixed in the context array, as the specification states), the
new stage had no budget, and an OR in the east strip would have put 1,024
wires over bank 7.

Results
-------

Bench figures are from ``signoff run --only lock,design,bench,mutants,coverage``
on commit 0530cff. Placed timing is the flow's report of run place-6; the
clock-tree figures come from a scratch session on the database of cts-3 (one
corner, SS, placement parasitics, propagated clocks).

.. list-table::
   :header-rows: 1

   * - figure
     - before (route-1 RTL)
     - after
   * - first-beat latency (bench ``latency``)
     - 8 cycles
     - 9 cycles (limit 9)
   * - throughput, full rate (bench ``workload``)
     - 99.48%
     - 99.48%
   * - mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - cells after synthesis (with buffers)
     - not recorded
     - 70,279
   * - worst path into ``egress_data``, SS, after the tree
     - -84.3 ps at cts-2 (route-1's tree)
     - +150.5 ps (queue pointer), +212.7 ps from channel 0

What was not checked: the channel registers are not fenced into their
channels; the placer puts them there by their connections to the SRAM pins,
and the layout picture of the run is the only check of that.
