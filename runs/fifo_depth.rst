FIFO depth 7
============

The plan keeps ``FIFO_DEPTH`` at 8 and puts depth 7 at about 0.74 beats a
``clk_fab`` cycle from the credit loop, against the 0.625 that full-rate egress
needs. This run measures the bench's ``workload`` test at both depths, for
seeds 1 to 5, against the 99% throughput goal.

Method
------

The depth is a parameter of ``quilotoa_rab``. The bench instantiates the block
without overrides, so the depth-7 build takes a copy of the top-level RTL under
``build/`` with the default changed, and ``rtl/`` stays as it is. The
testbench's own ``DEPTH`` parameter follows it, so that its credit checks
(credits held, top-up after reset) hold the block to 7. The depth-7 build has
seven entries in each plane FIFO, and no plane returned an eighth credit.

.. code-block:: sh

   mkdir -p build/sim/rtl_depth7
   cp rtl/*.sv build/sim/rtl_depth7/
   sed -i 's/parameter int FIFO_DEPTH = 8/parameter int FIFO_DEPTH = 7/' \
     build/sim/rtl_depth7/quilotoa_rab.sv
   verilator --timing --timescale 1ns/1ps --cc --main --exe --build -o bench \
     --top-module quilotoa_rab_tb --x-initial unique --x-assign unique -GDEPTH=7 \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     --Mdir build/sim/depth7/obj CELL_MODELS \
     build/sim/rtl_depth7/*.sv model/rab_model.sv tb/quilotoa_rab_tb.sv
   build/sim/depth7/obj/bench +verilator+seed+1 +test=workload +seed=N +period_ns=0.8889

``CELL_MODELS`` is the file of kit-cell models (AO22, OR2, INV and the clock
gate) and the fakeram model that sign-off writes for its bench build. The files
are taken in the order that ``design.json`` lists them. The depth-8 build is
the same without the copy and without ``-GDEPTH``.

Results
-------

The figure is ``egress_throughput_pct``, the egress half-beats over twice the
core cycles of the 4,500-cycle window. The plane rate is the mean of the four
planes over the same window.

.. list-table::
   :header-rows: 1

   * - seed
     - depth 7 (%)
     - depth 8 (%)
     - plane rate, 7 / 8 (beats a clk_fab cycle)
     - lone dispatches, 7 / 8
   * - 1
     - 99.30
     - 99.48
     - 0.708 / 0.720
     - 16 / 12
   * - 2
     - 97.74
     - 99.04
     - 0.640 / 0.703
     - 52 / 22
   * - 3
     - 98.52
     - 98.56
     - 0.682 / 0.690
     - 34 / 33
   * - 4
     - 99.22
     - 99.26
     - 0.695 / 0.712
     - 18 / 17
   * - 5
     - 99.04
     - 99.00
     - 0.685 / 0.708
     - 22 / 23
   * - mean
     - 98.76
     - 99.07
     -
     -

Every run passed the bench's checks. No run had an idle egress cycle in the
window, so the whole loss is lone dispatches, each of which carries one lane
instead of two for four beats. The planes still delivered more than 0.625
beats a cycle at depth 7. The likely cause of the extra lone cells is that
fewer beats in flight leave the contexts with fewer ready pairs, which was not
traced further.

The table was taken with the bench as it stood before its power-on reset was
cut to the minimum length of 16 ns, which starts every run about 5 ns earlier.
With that bench, seeds 1 to 5 read 98.83, 98.18, 98.31, 98.83 and 98.09% at
depth 7 (mean 98.45%) and 98.74, 99.00, 99.30, 98.83 and 99.13% at depth 8
(mean 99.00%). The shift alone moves the seed-1 figure at depth 8 from 99.48%
to 98.74%.

With the earlier bench, over seeds 1 to 20 the spread was 97.74% to 99.30% at depth 7 (mean 98.62%,
4 of 20 at or above 99%) and 98.56% to 99.65% at depth 8 (mean 99.12%, 14 of
20 at or above 99%). The present bench reads a mean of 98.99% at depth 8, with
11 of 20 at or above 99% (the seed-1 throughput record).

Verdict
-------

Depth 7 does not meet the 99% goal: three of the five seeds fall below it, and
the mean is 98.76% (98.45% with the present bench). The depth stays at 8. Note
that depth 8 also misses the goal at seed 3 (98.56%) and at 6 of 20 seeds, and
that its seed-1 figure depends on a few nanoseconds of start time, so the goal
is met only on average, without margin. Only the full-rate ``workload`` test
was run. Reduced rate and the area saving of depth 7 were not measured.
