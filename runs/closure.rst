Closure, second pass (place-6 to route-2)
=========================================

This pass took the RTL with the registered read path (commit 0530cff, the
read path record) through the flow once, with three changes to the flow
that the reports of route-1 called for. Each figure names its run.

What changed
------------

- Clock gates are cloned before the tree is built, one clone for each
  cluster of at most 32 registers within 25 um, so that no gate drives a
  subtree across the core (the clock trial record). The SRAM clock pins stay
  on the tree as sinks.
- Global routing loads the slow corner only and repairs on the global
  routes: design repair (long wires, slew, load), then setup at SS (300
  iterations at most), then hold at SS with a 10 ps margin, then an
  incremental route. With one corner loaded, egress_clk keeps its checks in
  the repair: the same database reads +56.5 ps at ``egress_valid`` with one
  corner and -91.6 ps with both, the mixing that made route-1 leave it out.
- scan_en and test_mode are both freed for one design repair and held again,
  so the clock gates' SE pins are buffered.

Timing by stage
---------------

Worst setup of clk_core in ``full`` mode at SS. Placement and tree figures
come from the flow's reports (both corners loaded), the global-route
figures from the global-route session (slow corner only).

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - worst endpoint
   * - place-6, ideal clocks
     - -96.0
     - -12.5
     - ``x1_valid[2]`` (window check)
   * - cts-3, after the tree's setup repair
     - -187.5
     - -163.6
     - clock gate clone enables of the write crossbar
   * - grt-2, first global route
     - -589.4
     - -153.5
     -
   * - grt-2, after design repair
     - -305.6
     - -153.5
     -
   * - grt-2, after setup repair
     - -172.4
     - -153.5
     - ``popped_gate`` clone enables
   * - grt-2, after hold repair and incremental route
     - -201.0
     - -73.8
     - ``popped_gate`` clone enables

The read path itself is no longer critical: on cts-3, with placement
parasitics, the worst path into ``egress_data`` has +150.5 ps and the worst
path from a channel register +212.7 ps.

Cause of what is left
---------------------

The clones stand beside their registers, but the tree builder reaches their
clock pins about 270 ps before the free registers that launch their enables:

.. code-block:: text

   528.74  clock network delay (propagated)  u_release_fifo.read_binary_write[2]/CLK
   255.40  clock network delay (propagated)  ...gen_plane[2].u_popped_gate.u_icg/CLK
   -187.52 slack (VIOLATED)

So the gated registers are balanced, roughly, but their gates are not, and
each enable loses the difference. The tree builder's latency balancing
inserted no delay buffer ("inserted 0 delay buffers"). The next attempt is to
build the top of the tree by hand (the plan's trunk, one tap per region) and
to balance the clone clock pins against the register leaves, or to move the
enable logic one cycle earlier where the function allows it.

Hold repair on the global routes took 24 minutes for 123 buffers and stopped
with RSZ-0064 at -75.6 ps, because most hold endpoints are paths between
registers whose clocks differ by the same 200 to 270 ps.

Route-2
-------

Detailed routing took 34 minutes on 12 threads and ended with 0 violations.
Fill, GDS and the whole ``signoff run -j 8 --record`` followed on that
database (no ECO). The verdict is SIGNOFF FAIL with 24 checks passed: lock,
design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv,
rtl, placement, macros, grid, routing, power (94.59 mW at TT), ir (1.17% VDD,
1.28% VSS), drc, lvs, corners, parasitics, sdc, constrained and exceptions.
``goals`` failed on the throughput figure (98.74%), now a pending row, and
``slack``, ``clocks`` and ``electrical`` are open.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-1
     - route-2
   * - setup, full, SS
     - -548.5 ps
     - -216.3 ps
   * - setup, reduced, SS
     - -117.1 ps
     - -46.2 ps
   * - hold, worst mode at SS
     - -239.7 ps
     - -131.0 ps (shift)
   * - hold, full, FF
     - -196.3 ps
     - -92.8 ps
   * - slew misses at SS
     - 948 pins
     - 219 pins
   * - clk_core insertion and skew at SS (``make check-clock``)
     - 658.5 ps, 286.5 ps
     - 488.0 ps, 214.6 ps
   * - clk_fab insertion and skew at SS
     - 487.7 ps, 155.3 ps
     - 354.8 ps, 114.6 ps
   * - crossings, structure
     - fail (no entries)
     - pass
   * - check-floorplan on the final database
     - stopped (script fault)
     - pass, 61.8% utilization
   * - check-scan, check-slvt
     - 16 of 16, 17.4%
     - 16 of 16, 13.4%

The worst setup path is now the window check (``check_ctx[7]`` to
``duplicate_drop[3]``, -216.3 ps), followed by the cloned gates' enables
(-207.1 ps). The worst slew is the asynchronous reset net of the clock mux's
synchronizers (665.5 ps against 320 ps), which the repairs leave unbuffered.

The ECO stage was then tried on the routed database, a session a corner. The
FF session found 9,274 hold endpoints under its 10 ps margin, inserted one
buffer (RSZ-0064), and marked 8,143 nets as changed, far more than the cells
it touched, so the comparison of pins before and after is wrong. Its
incremental global route then stopped with GRT-0116 (congestion). The ECO
is not part of route-2, and ``make final`` takes the router's database.
