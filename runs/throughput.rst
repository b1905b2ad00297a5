Egress throughput at seed 1
===========================

The bench's ``workload`` test reads 98.74% at seed 1 against the 99% goal
since its power-on reset became the specified 16 ns. This record finds where
the 1.26% goes. It was taken on the RTL and bench of commit c75e735, at
``FIFO_DEPTH`` 8 and full rate.

Method
------

The bench was built as ``scripts/check_throughput.sh`` builds it (Verilator,
kit-cell models from Liberty, the clock gate and fakeram models) and run as
``bench +test=workload +seed=N +period_ns=0.8889``. A second build took copies
of ``rab_dispatch.sv`` and the bench, kept out of the repository, with counters
that print each lone dispatch (its age level, the contexts with a pair ready at
the choice, and where the missing successor was) and plusargs for the age
limit, the window length and a warm-up. With its plusargs at their defaults,
the probe build gave the committed bench's figures for seeds 1 to 20.

Where the loss goes
-------------------

The window had no idle egress cycle. Its 29 lone dispatches, each carrying one
lane for four beats, lose 116 of 9,206 half-beats, which is the whole 1.26%.
The loss falls at the start of the window, while the buffer is still filling:

.. list-table::
   :header-rows: 1

   * - third of the window
     - core cycles
     - lone dispatches
     - figure (%)
   * - first
     - 1,500
     - 21
     - 97.20
   * - second
     - 1,501
     - 7
     - 99.07
   * - third
     - 1,501
     - 1
     - 99.87

Every lone cell of the window was chosen by the age rule at age 16. At each
choice 23 to 31 contexts had a pair ready and 24 to 28 of the 32 were aged, so
the scheduler was serving strict round robin and its preference for pairs did
not apply. The missing successor was:

.. list-table::
   :header-rows: 1

   * - successor state at the choice
     - lone cells
   * - not yet sent by the bench
     - 19
   * - in a sender queue
     - 2
   * - on its plane, part sent
     - 1
   * - in the plane FIFO
     - 2
   * - popped, not yet written
     - 5

No lone cell came from an odd packet length (pairs cross packet boundaries),
a full queue, ``egress_ready`` (held high) or a starved bank. Once every
context holds two cells or more, the design sends only pairs: over seeds 1 to
20 the steady state lost 2 cells in 300,200 cycles.

Window and policy
-----------------

The figure depends on how much of the fill the window sees. At seed 1, on a
copy of the bench:

.. list-table::
   :header-rows: 1

   * - window (core cycles)
     - figure (%)
   * - 4,500 (the committed bench)
     - 98.74
   * - 9,000
     - 99.37
   * - 19,500
     - 99.71
   * - 30,000
     - 99.81

With the committed 4,500-cycle window started after 6,000 cycles of traffic,
seeds 1 to 20 read 99.87% at worst. Over seeds 1 to 20 the committed bench
reads a mean of 98.99%, with 11 seeds at 99% or more.

Two dispatch policies were tried on copies of the RTL, seeds 1 to 20, with
the committed window:

.. list-table::
   :header-rows: 1

   * - policy
     - mean (%)
     - seeds at 99% or more
     - worst wait (limit 160)
     - seed 1 (%)
   * - age limit 16 (the RTL)
     - 98.99
     - 11
     - 128
     - 98.74
   * - age limit 32
     - 99.13
     - 14
     - 142
     - 99.13
   * - pairs at age 16, lone cells at age 32
     - 99.15
     - 15
     - 139
     - 99.35

An age limit of 64 broke the 160-cycle wait bound. The policies gain about
0.15 points of the mean. Neither was run through the other bench tests, and
the specification's shared-resource table and the ``latency`` test's age
checks name the limit of 16, so neither was taken into the RTL.

Conclusion
----------

The miss at seed 1 is a start-up effect of the traffic: with 32 contexts and a
128-cycle round, a context that holds one cell when its age expires must send
it alone. The design sustains pairs once the buffer is full. The goal stays
open, because the bench's figure is the one that the specification's goal
names. The earlier 20-seed figures of the FIFO depth record (a mean of 99.12%,
14 of 20) were taken with the bench before its power-on change.
