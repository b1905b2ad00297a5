Release 1.1
===========

Release 1.1 of ``quilotoa_rab`` is the same routed database as release 1.0,
run route-3, with new hand-off views. Each timing model now comes with an
early model, and ``make check-abstract`` passes on the pair. The release run
is ``signoff run signoff/quilotoa_rab.toml --release -j 6 --out
build/signoff-release`` on commit b653856. The design is the RTL of commit
0530cff and the flow of commit d2c2f62. The hand-off stage and the checks are
those of commit 34a8d82.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  record       18 of 18 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        54 of 66 items passed
   FAIL  clocks       15 of 21 items passed
   FAIL  goals        2 of 3 items passed
   SIGNOFF FAIL quilotoa_rab (not signed off): 26 passed; failed: slack, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults

The release run took 50 minutes. The ``rebuilt`` check now compares 14
views, the five early models included, with a fresh ``make handoff``. The
failed checks and their figures are those of release 1.0, since the database
is the same. The block is not signed off. Three different attempts did not
remove any of the four misses (closure record), and they stand beside the
verdict in the table of open items below.

What changed since 1.0
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - timing models against the netlist, output hold
     - up to 237.9 ps (late models only)
     - 0.65 ps (late and early models)
   * - reset tests from a random start state
     - not run
     - 8 of 8 Verilator runs pass (``make check-random-start``)
   * - standard-cell power at SS
     - figure of run route-1
     - 29.1 mW on route-3 (``make power-corners``)

The hand-off checksums of the GDS, netlist and SPEF are those of release 1.0
(below). The open items of release 1.0 stand, less the timing models row.

Check from a clean clone
------------------------

Commit b653856 was cloned into an empty folder and built as a new user
would, with an empty ``HOME``, only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` set, and ``make signoff THREADS=8``. It took 3 hours 27
minutes on this machine, beside other runs.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to global route
     - netlist and every stage report equal to route-3's
   * - detailed route, fill, GDS
     - netlist byte-identical, SPEF identical but for its date line, GDS
       identical record by record but for the cell dates
   * - flow report, full, SS
     - -237.3 ps, as route-3
   * - own checks
     - every check passes and every bad case fails as it must, except
       ``check-clock``, which misses on clk_core as on route-3
   * - ``signoff run -j 8``
     - SIGNOFF OPEN, 25 passed, open slack, clocks, electrical and goals,
       ``record`` 18 of 18 (every figure within 2% of ``runs/signoff.csv``),
       ``lock`` not applicable outside this machine's project folder
   * - ``power-corners``
     - 29.11 mW at SS and 33.38 mW at TT of standard cells, as in the README

``make signoff`` exits with an error because ``check-clock`` fails, which
is one of the open items. The GDS and SPEF carry the date on which they were
written, so their checksums differ from one build to the next. Check a copy
against the sums below, not a build of your own.

Release 1.0
===========

Release 1.0 of ``quilotoa_rab`` is the routed database of run route-3. The
release run is ``signoff run signoff/quilotoa_rab.toml --release -j 8`` on
commit 5720912, whose design is the RTL of commit 0530cff and the flow of
commit d2c2f62.

Verdict
-------

.. code-block:: text

   PASS  record       18 of 18 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        54 of 66 items passed
   FAIL  clocks       15 of 21 items passed
   FAIL  goals        2 of 3 items passed
   SIGNOFF FAIL quilotoa_rab (not signed off): 26 passed; failed: slack, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults

The release run took 50 minutes. Its figures agree with the record (the
``record`` check passes). The four failed checks are the items that the
record run of route-3 gave as open, since a release allows none. The block
is not signed off. The release stands with the misses below. Three
different attempts did not remove any of the first five (closure record), and
the last is a limit of the model writer.

Figures
-------

From the record run of route-3 (``runs/signoff.csv``, the same database).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode at SS
     - -237.4 ps (``full``)
   * - hold slack, worst mode and corner
     - -122.8 ps (``full`` and ``reduced`` at FF)
   * - power at TT, workload
     - 98.75 mW
   * - static IR drop, VDD and VSS
     - 1.72%, 1.52%
   * - cell area, die area
     - 11,887 um2, 41,574 um2
   * - wire length
     - 943,848 um
   * - cells at synthesis
     - 70,271
   * - egress throughput at full and reduced rate
     - 98.74%, 100%
   * - first-beat latency
     - 9 cycles

Hand-off
--------

``make handoff`` on route-3 wrote the views into
``build/quilotoa_rab/handoff/``. The LEF, Liberty and SDC views are committed
under ``handoff/`` and sign-off's ``rebuilt`` check compares them with each
fresh build. The large views have these SHA-256 sums:

.. code-block:: text

   1c5cd2b696d6cfed9198082d2f8b1e55b27694bc0e185ae26cf9709a33f3b36d  quilotoa_rab.gds
   ecf30702d67c24d49290e5de110e8cec55aa9af88b443901f4664793a5bd7230  quilotoa_rab.v
   b9800d12109479d4dafaaaf2a7ba79f1211c18fafab4d177dfec8c2f18e50fe4  quilotoa_rab.spef

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - setup
     - -237.4 ps in ``full``, -31.8 ps in ``reduced``, at SS
     - The window check needs about 1.05 ns of logic and wire in the 889 ps
       cycle. Attempts were route-1, route-2 and route-3 and the ECO.
   * - hold
     - -67.5 ps at SS and -122.8 ps at FF in the functional modes, -95.7 ps
       in shift at SS
     - The clk_core spread of 216.5 ps, and no repair of shift and FF on the
       global routes that held (hold-3 stalled).
   * - clocks
     - clk_core 464.2 ps and 216.5 ps at SS, port-register skew 57.8 ps,
       4 clock pins at 76.1 ps of slew at TT
     - The tree builder puts SRAMs and clones on a macro level ahead of the
       register leaves.
   * - electrical
     - 304 pins over 320 ps at SS, worst 389.9 ps
     - Design repair without a slew margin on the global-route estimate.
   * - goals
     - 98.74% full-rate throughput against 99%
     - Cells sent alone by the 16-cycle age rule while the buffer fills
       (throughput record).
   * - timing models
     - output hold up to 237.9 ps from the netlist
     - The model writer keeps only the latest clock-to-output path. Time
       output hold flat (integration notes).

The integration notes under ``doc/`` give the chip what it needs from this
database, with these misses in view.
