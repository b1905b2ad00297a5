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

Closure, third pass (cts-4 to route-3)
======================================

This pass kept the RTL, placement and global-route stage of route-2 and
changed the clock stage (commit 5d0e777). The machine was replaced before
the pass, so synthesis and placement were run again from the committed
files. They repeated place-6 exactly (-96.0 ps at placement).

What changed
------------

- The tree uses SLVT buffers and ICGx5 SLVT clones of at most 24 registers
  within 25 um.
- After the tree, delay buffers (BUFx2, about 22 ps each, at most four) go
  ahead of each clone's clock pin, so that the gated registers arrive with
  the free ones. On clk_core the free registers sat at 421.3 ps and the 331
  clones moved by 38.4 ps on average, 506 buffers in all.
- Each tie cell drives one pin (``repair_tie_fanout -separation 1``). In
  route-2 one TIEHI drove 23 asynchronous sets across the core, which gave
  the worst slew of the block (665.5 ps).
- pll_hi and pll_lo each get a BUFx4 ahead of the clock mux, which they had
  driven directly.
- The final stage renames 506 nets that shared a name with their delay
  buffer. Verilog keeps both in one name space, and ``make check-scan``
  could not compile the netlist until then.

Timing by stage
---------------

Worst setup of clk_core in ``full`` mode at SS, from the stage's own log
(slow corner only at global route) or report (both corners loaded).

.. list-table::
   :header-rows: 1

   * - step
     - grt-2 / route-2 (ps)
     - grt-3 / route-3 (ps)
   * - after the tree
     - -187.5
     - -140.1
   * - first global route
     - -589.4
     - -299.2
   * - after design repair
     - -305.6
     - -274.1
   * - after setup repair
     - -172.4
     - -155.8
   * - after hold repair and incremental route
     - -201.0
     - -209.2
   * - hold at SS after the incremental route
     - -73.8
     - -74.0
   * - final database, flow report
     - not recorded
     - -237.3

Detailed routing took 29 minutes on 12 threads and ended with 0
violations. Its session wrote ``5_2_route.odb`` and then stopped on its last
script line, because the route script had been edited while the session was
reading it. The edit was taken back, the database kept, and the stage's
stamp written with the key of its unchanged inputs. The worst path at the final database is still the window check
(``check_ctx`` to ``duplicate_drop[2]``), which needs about 1.05 ns of logic
and wire in an 889 ps cycle. The tree change moved the clone enables out of
the worst paths but not the logic depth.

Clock trees
-----------

``make check-clock`` on route-3, from the mux output for clk_core and from
the port for clk_fab:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - route-2 insertion / skew (ps)
     - route-3 insertion / skew (ps)
   * - clk_core, SS
     - 488.0 / 214.6
     - 464.2 / 216.5
   * - clk_core, FF
     - not recorded
     - 360.2 / 185.0
   * - clk_fab, SS
     - 354.8 / 114.6
     - 261.2 / 53.9
   * - clk_fab, FF
     - not recorded
     - 198.8 / 59.7

Both modes read the same. clk_fab now meets 350 ps and 80 ps at both
corners. clk_core misses both. Its spread runs from the SRAM clock pins and
the clones on the tree's macro level to the registers of the register
level, whose last leaves are loaded long wires (93 ps in one leaf buffer at
FF on the placement estimate). The delay buffers ahead of the clones were
sized on the placement estimate with M5 clock wires, and they did not close
that spread on the routed tree.

``make picture-clock`` draws both trees of route-3 from the final database
(``runs/clock_core_tree.png``, ``runs/clock_fab_tree.png``). Each line runs
from a driver to a load, not along the routed wire: buffers in red, clock
gates in green, registers in blue and SRAM clock pins in yellow. The clk_core
picture shows leaf buffers in the bank channels that reach registers 40 to
50 um away at the west edge and across the banks.

Second ECO attempt on route-2
-----------------------------

Before route-3, a rewritten ECO script was tried on route-2's routed
database, a session for each corner and mode, locking only the cells of a
snapshot taken before the repair. The 8,143 nets of the first attempt were
real: hold repair at FF alone inserted 4,268 buffers (58% utilization). Its
own timing on the extracted wires read far better than sign-off's (+93 ps of
setup in ``full`` at SS against -216.3 ps, -24 ps of hold at FF against
-92.8 ps), which the clock gate trap of the hold trial below explains only in
shift. Its incremental
detailed route rerouted the whole block and crashed (exit 139). The script
did not land, and ``make eco`` keeps the first version.

Hold trial (hold-3)
-------------------

Sign-off holds hold in every mode at SS and FF, but the global-route stage
repairs hold in ``full`` at SS alone, and nothing repairs shift. In shift the
timer also leaves the gated registers out, because test_mode holds every
clock gate's SE high, and OpenSTA passes no clock edge through an ICG with
SE or ENA held at 1. Sign-off times them.

``make hold`` (``flow/quilotoa_rab/hold.tcl``, four threads) was tried on
grt-3. It resolves each mode's constraints in a session of its own, opens
six scenes (SS and FF of ``full``, ``reduced`` and ``shift``) with test_mode
freed in shift, routes globally again, and repairs hold over all scenes at
once. The port budgets must be resolved first, because the sign-off
helper that sets them looks clocks up in one mode only. Its figures on the
fresh global route, before repair:

.. code-block:: text

   scenes: before  ss_full    max -421.2 ...u_write_xbar.open_keep[2]/D   min  -64.0 ...popped_valid[3]/SI
   scenes: before  ss_shift   max  189.3 ...u_gate_hi.u_icg/ENA           min  -93.1 u_release_fifo.u_sync_read.sync_stage1[1]/D
   scenes: before  ff_full    max  -22.8 ...u_write_xbar.open_keep[2]/D   min -115.5 ...popped_valid[3]/SI
   scenes: before  ff_shift   max  316.6 ...u_gate_hi.u_icg/ENA           min -126.2 u_release_fifo.u_sync_read.sync_stage1[1]/D
   [INFO RSZ-0046] Found 5367 endpoints with hold violations.
         3970 |  0 | 175 | 0 | +2.2% | -104.826 | -17976.445 | u_release_fifo.u_sync_read.sync_stage1[1]$_DFF_P_/D

The repair brought the total over all scenes from -46,856 ps to -17,976 ps
in about 4,000 iterations (57 minutes, 2.2% more area), then stopped
gaining, and was stopped by hand. Its worst endpoint stayed at -104.8 ps,
the D pin of a release FIFO synchronizer in shift, for reasons that the log
does not give. The fresh global
route also read -421.2 ps of setup in ``full`` at SS against -209.2 ps for
the stage's own incremental route, at a long wire of the window check.
Route-3 therefore does not take this database.

Two findings stand for the next pass. In shift, scan_en selects SI at every
chained flop, so the D-pin hold checks there (the synchronizer inputs among
them) guard no capture; a false path for them needs a proof that every
chained flop's SE is driven by scan_en alone. And the hold repair should run
on the stage's own global route, with the scenes loaded in that session, not
on a second global route.

Route-3 sign-off
----------------

The whole ``signoff run --record -j 8`` on route-3 (commit d2c2f62, 48
minutes) gives SIGNOFF OPEN: 25 checks pass, and slack, clocks, electrical
and goals fail, each on a row of ``signoff/pending``. Route-2 had given
SIGNOFF FAIL.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/full/SS: 304 pins over; worst _110086_/A1 0.3899 ns (at most 0.32)
   OPEN  slack        54 of 66 items passed
         fail setup/full/SS: -0.23735 ns, u_core.check_seq[3]$_DFF_P_/QN to u_core.duplicate_drop[2]$_SDFF_PN0_/D; 2502 of 28284 endpoints miss
         fail hold/full/FF: -0.12283 ns, u_core.gen_bank[7].u_bank.data_q[57]$_DFF_P_/QN to u_core.u_dispatch.gen_channel[2].select[2]$_DFF_P_/SI; 2278 of 28231 endpoints miss
         fail setup/reduced/SS: -0.03175 ns, status_addr[0]$_DFFE_PP_/QN to u_read_bridge.captured[7]$_DFFE_PP_/D; 11 of 28284 endpoints miss
         fail hold/shift/SS: -0.095733 ns, gen_plane[3].u_fifo.u_sync_write.d[0]$_SDFFE_PP0P_/QN to gen_plane[3].u_fifo.u_sync_write.sync_stage1[0]$_DFF_P_/D; 197 of 28293 endpoints miss
   OPEN  clocks       15 of 21 items passed
         fail port_skew/full/SS/clk_core: 0.057802 ns (at most 0.044445), egress_data[178]$_DFF_P_/CLK at 0.4405, mean 0.3827; 154 of 286 port registers over
         fail slew/full/TT: 76.058 ps (at most 60), u_core.u_dispatch.sent_meta[0]$_DFF_P_/CLK; 4 of 13278 pins over
   OPEN  goals        2 of 3 items passed
         fail bench_egress_throughput_pct: 98.74 (at least 99)
   SIGNOFF OPEN quilotoa_rab (not signed off): 25 passed; open: slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-2
     - route-3
   * - setup, full, SS
     - -216.3 ps
     - -237.4 ps
   * - setup, reduced, SS
     - -46.2 ps
     - -31.8 ps
   * - hold, full, SS
     - not recorded
     - -67.5 ps
   * - hold, shift, SS
     - -131.0 ps
     - -95.7 ps
   * - hold, full, FF
     - -92.8 ps
     - -122.8 ps
   * - slew misses at SS, worst
     - 219 pins, 665.5 ps
     - 304 pins, 389.9 ps
   * - clock-pin slew over 60 ps at TT
     - 1,006 pins, 76.2 ps
     - 4 pins, 76.1 ps
   * - clk_core port-register skew at SS
     - 49.2 ps, 11 registers
     - 57.8 ps, 154 registers
   * - power at TT, workload
     - 94.59 mW
     - 98.75 mW
   * - static IR drop, VDD and VSS
     - 1.17%, 1.28%
     - 1.72%, 1.52%
   * - cell area
     - 11,836 um2
     - 11,887 um2

The project's own checks on route-3: ``make check-scan`` passes (16 of 16
chains, and the broken chain 5 fails as it must), ``make check-slvt`` reads
15.0%, ``make check-floorplan CHECK_STAGE=6_final`` passes at 61.9%, and
``make check-clock`` misses on clk_core (table above). ``make
check-abstract`` agreed within 0.52 ps on inputs and output setup and
differed by up to 237.9 ps on output hold, because the model writer keeps
only the latest clock-to-output path. The hand-off of release 1.1 adds an
early model to each late one, and the check then agrees within 0.65 ps on
every port group (release record).

The routed slew misses sit on nets of 58 to 118 um driven by placement
buffers, which design repair sized on the global-route estimate without a
margin. A slew margin in that repair is the next step for them.

Threshold-voltage ECO trial (vt-1)
==================================

The worst setup path of route-3 runs mostly through RVT and LVT cells, with
15.0% SLVT in the whole design against a limit of 35%. The flavours of an
ASAP7 cell share its footprint and pins, so a flavour swap keeps every place
and wire of the routed database. ``make eco-vt`` (``flow/quilotoa_rab/eco_vt.tcl``)
extracts the routed database, reads the SPEF at both corners, and runs
``repair_timing -setup -sequence vt_swap`` with pin swaps and the last-gasp
phase left out. It then checks that no cell was added, moved, removed or
rewired and that each changed cell kept its base cell, and writes
``5_3_vt.odb``. ``make final ROUTED=5_3_vt`` takes it. The trial ran in a
copy of the route-3 build folder (``build/quilotoa_rab_vt``) with the
stage's commands, 4 threads.

Three points came up on the way.

- A swap without an incremental global route crashes the resizer in the
  router's callback (signal 11 in ``GlobalRouter::addDirtyNet``). The stage
  starts an incremental global route and never ends it, since no wire
  changes.
- After the swap phase, ``repair_timing`` went on to a last phase with pin
  swaps, which would change the wires. That run was stopped, and the stage
  now sets ``-skip_pin_swap -skip_last_gasp`` and checks each pin's net.
- With ``-repair_tns 10`` the swap phase was still running after 1,100
  iterations (976 swaps, 70 minutes), at -158.5 ps and a TNS of -66.8 ns in
  its own timing, and was stopped by hand. The run recorded here repairs the
  worst endpoint only (``VT_REPAIR_TNS=0``), which took 3 minutes.

.. list-table:: Flow report of the final database, SS, route-3 against vt-1
   :header-rows: 1

   * - figure
     - route-3
     - vt-1
   * - setup, full, clk_core
     - -237.3 ps
     - -149.1 ps
   * - setup, full, TNS
     - -117.2 ns
     - -28.8 ns
   * - setup, read bridge capture (path_delay)
     - -31.8 ps
     - -25.5 ps
   * - worst hold, both corners
     - -125.1 ps
     - -124.8 ps
   * - cells swapped
     -
     - 1,065 (714 RVT and 351 LVT to SLVT)
   * - SLVT share (``check-slvt``)
     - 15.0%
     - 16.3%

``signoff run -D build=build/quilotoa_rab_vt --only slack,electrical,clocks``
on the vt-1 database (26 minutes, 4 cores) gives SIGNOFF PARTIAL, with the
three checks open on the items of the pending list:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/full/SS: 193 pins over; worst _077976_/B1 0.3757 ns (at most 0.32)
   OPEN  slack        55 of 66 items passed
         fail setup/full/SS: -0.14909 ns (at least 0), u_core.check_ctx[6]$_DFF_P_/QN to u_core.duplicate_drop[2]$_SDFF_PN0_/D; 944 of 28284 endpoints miss, by 28.7 ns in all
         fail setup/reduced/SS: -0.025543 ns (at least 0), status_addr[0]$_DFFE_PP_/QN to u_read_bridge.captured[7]$_DFFE_PP_/D; 7 of 28284 endpoints miss
         fail hold/full/SS: -0.062908 ns (at least 0), u_core.gen_bank[7].u_bank.data_q[57]$_DFF_P_/QN to u_core.u_dispatch.gen_channel[2].select[2]$_DFF_P_/SI
         fail hold/full/FF: -0.11901 ns (at least 0)
         fail hold/shift/SS: -0.097141 ns (at least 0), gen_plane[3].u_fifo.u_sync_write.d[0]$_SDFFE_PP0P_/QN to gen_plane[3].u_fifo.u_sync_write.sync_stage1[0]$_DFF_P_/D
   OPEN  clocks       15 of 21 items passed
         fail port_skew/full/SS/clk_core: 0.059052 ns (at most 0.044445)
         fail slew/full/TT: 75.729 ps (at most 60), u_core.u_dispatch.sent_meta[0]$_DFF_P_/CLK; 4 of 13278 pins over

.. list-table:: Sign-off, route-3 against vt-1
   :header-rows: 1

   * - figure
     - route-3
     - vt-1
   * - setup, full, SS
     - -237.4 ps, 2,502 endpoints, 117 ns
     - -149.1 ps, 944 endpoints, 28.7 ns
   * - setup, full, TT
     - -1.9 ps
     - met
   * - setup, reduced, SS
     - -31.8 ps
     - -25.5 ps
   * - hold, SS and FF, functional modes
     - -67.5 ps, -122.8 ps
     - -62.9 ps, -119.0 ps
   * - hold, shift, SS
     - -95.7 ps
     - -97.1 ps
   * - slew over 320 ps at SS
     - 304 pins, worst 389.9 ps
     - 193 pins, worst 375.7 ps
   * - clk_core port-register skew, SS
     - 57.8 ps
     - 59.1 ps

The swaps left the worst path at the window check, now limited by its wire
and drive, which a swap cannot change. On route-3 an INVx1 on it takes
218 ps, and its input is among the slew misses (366.8 ps at TT). Vt-1 is a trial: its database is not the release database,
and its sign-off left out every check but slack, electrical and clocks, DRC
and LVS of the swapped cells among them. The next pass can take the stage after the router, with the worst
endpoint first and a bounded TNS phase.

Closure, fourth pass (place-8 to route-4)
=========================================

Route-3 left setup, hold, the clk_core tree, signal slew and the throughput
goal open. This pass takes each class to the cause that route-3's reports
name. The RTL changes after the freeze cite route-3 or the failing bench run
that needed them.

What changed
------------

.. list-table::
   :header-rows: 1

   * - class
     - cause in route-3
     - change
     - commit
   * - window check
     - popped beat in the north strip, 32:1 lookup in the array, decision
       back in the north: 26 levels and two crossings of the bank row in one
       cycle
     - the array looks up each FIFO head entry a cycle ahead, applies that
       cycle's accepts, cuts, free and head move, and registers the head,
       window and busy bits beside the array; a held beat keeps a result of
       its own (review rows W1 to W6, pipeline record)
     - 9f096af
   * - pop loop
     - release FIFO Gray decode and count, launched 517 ps late, ahead of the
       bank grant, x1_hold and beat_pop
     - ``release_full`` from a flop
     - e7ec102
   * - free and counters
     - free context compare and slot shift into every row; 16-bit ripple
       counters
     - free decoded at dispatch start; counters with a kept high incrementer
     - 9f096af
   * - status read, reduced rate
     - the one-period crossing bound carried the 32:1 context select
     - the core registers the held address first, then selects and captures
     - d7011b3
   * - same-cycle cut
     - a first beat that met another plane's cutting sop in its core cycle
       was dropped (bench run ``errors +seed=12 +reduced``)
     - a cutting sop that moves on frees its slot for every plane in that
       cycle
     - 442227e
   * - clk_core tree
     - the tree builder's own topology, SRAMs and clones on a macro level
     - trunk, branches and taps built by query, subtrees by the tree builder
       below each tap, delay buffers set on global routes (clk_core tree
       record)
     - 730fed3
   * - hold
     - repaired in ``full`` at SS alone
     - six scenes (three modes at SS and FF) on the global-route stage's own
       route; shift false hold paths to the synchronizer first stages, proved
       by ``check-scan-enable``
     - 30ab37f, 9fa2fef
   * - slew
     - design repair on the routes without margin
     - 20% slew and load margin, 150 um wire cap, at placement and global
       route
     - 30ab37f, aad2b34
   * - setup repair
     - no threshold-voltage moves before the routed ECO
     - ``vt_swap`` first at placement, tree and global route; the routed
       flavour ECO (vt-1's stage) is the default before the final stage
     - 30ab37f

Placement
---------

Placement is judged in ``full`` at SS with ideal clocks, scan flops, clock
gates, OCV and uncertainty in, from the stage's own report:

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - place-7
     - 0530cff, route-3's flow
     - -96.0
     - -1,068
     - ``x1_valid[2]`` (window check)
   * - place-8
     - d7011b3 (read bridge), 30ab37f flow
     - -34.5
     - -1,391
     - ``popped_valid[2]`` (pop loop)
   * - place-9
     - ce2ebf9 (all RTL changes), same flow
     - -8.3
     - -114
     - ``ready_two[0]`` from ``write_starved[1]`` (scheduler)

The window check left the worst paths; place-9's worst start at the
dispatch's ``write_starved`` flags and ``next_valid``, into the ready flags,
the age counters and ``x1_valid``. The target of +45 ps at placement is not
met. Reduced rate reads +252.3 ps and the read bridge path_delay group
+58.3 ps. SLVT is 14.9% (``check-slvt``).

Clock trees
-----------

The clk_core tree of the clk_core tree record (cts-5e on place-7) was built
on place-9 as cts-6, with commit 730fed3's clock stage (1,238 s, 8 threads).
``make check-clock CLOCK_STAGE=4_cts CLOCK_PARASITICS=global_route`` on it:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-4 (route-3's stage)
     - cts-6
   * - clk_core insertion / skew, SS
     - 472.9 / 201.7 ps
     - 321.0 / 72.3 ps
   * - clk_core insertion / skew, FF
     - 359.2 / 172.3 ps
     - 230.6 / 63.3 ps
   * - clk_fab insertion / skew, SS
     - 315.6 / 61.5 ps
     - 296.1 / 90.9 ps (miss)
   * - clk_fab insertion / skew, FF
     - 222.5 / 63.2 ps
     - 235.1 / 97.5 ps (miss)
   * - egress port registers from their mean, SS / FF
     - 60.6 / 65.6 ps
     - 13.6 / 7.7 ps
   * - worst clock-pin slew, TT
     - not run
     - 355.6 ps, 3 pins over 60 ps (miss)
   * - hold, full, SS / FF (global routes, before the global-route stage)
     - -137.7 / -150.7 ps
     - -54.3 / -68.6 ps

clk_core meets 350 ps and 80 ps at both corners and in both modes. The clk_fab
misses have one cause: the clock mux's synchronizer
``u_sync_done_lo.sync_stage1`` hangs 129 um from a wire buffer that the
tree's repair put on a leaf's input, so its clock pin reaches 356 ps of slew
at TT and arrives at 296 ps, the latest clk_fab sink. The global-route stage
now buffers every register or gate clock pin over 60 um from its driver
(commit 6dbcc6c; three pins on cts-6) before it routes. The clock stage's
last commit on its own branch (ce3b393, pins without an arrival left out of
the delay-buffer means) came after cts-6 and is not in route-4's flow.

Global route
------------

The global-route stage now opens six scenes (``full``, ``reduced`` and
``shift`` at SS and FF) for one global route, on which it repairs design,
setup and hold. On route-4 (8 threads) the global route took 17 minutes,
design repair 10 and setup repair 41. Hold repair did not stop at its cap of
3,000 iterations. It was stopped by hand after 3,620 iterations (62
minutes), with 4,919 buffers inserted (+1.8% area) and the total over the six
scenes taken from -85.3 to -41.0 ns, flat for its last 300 iterations, while
its worst endpoint stayed at -110.3 ps at ``egress_data[72]`` from the first
iterations on. So grt-4 wrote no database. The scene report of the session:

.. code-block:: text

   scenes: global route ss_full    max   -309.5 u_core.u_write_xbar.x1_valid[2]$_SDFF_PN0_/D min    -93.9 egress_valid$_DFF_PN0_/D
   scenes: setup repair ss_full    max   -103.4 u_core.u_context_array.gen_lookup[1].fifo_in_window_q$_DFF_P_/D min    -93.9 egress_valid$_DFF_PN0_/D
   scenes: setup repair ss_reduced max    -19.4 u_core.u_context_array.gen_lookup[1].fifo_in_window_q$_DFF_P_/D min    -95.2 egress_valid$_DFF_PN0_/D
   scenes: setup repair ss_shift   max    241.0 u_clock_mux.u_gate_hi.u_icg/ENA          min   -115.9 fifo_data[479]$_DFF_P_/D
   scenes: setup repair ff_full    max     77.4 u_core.u_dispatch.gen_queue[0].u_entry_gate.u_icg_4/ENA min   -135.0 egress_data[83]

After setup repair the worst setup endpoint is the registered lookup of the
plane FIFO head itself: its path starts at a FIFO entry in the north strip
and ends beside the array, under the one-period bound of the FIFO-entry
crossing (``sdc/rab_crossings.sdc``), and it read +58.3 ps at placement.

The scenes read hold at the egress outputs far worse than one corner does.
On cts-6 with one corner (FF) loaded and placement parasitics,
``egress_data[72]`` meets hold against egress_clk by +13.0 ps, with 38.8 ps of
reconvergence credit, where the six-scene session reads -110 to -135 ps at
the egress outputs. This is the forwarded clock's latency mixing corners,
which route-3's stage had avoided by loading the slow corner alone, and
define_scene does not cure it. The hold repair therefore spends its
iterations on a miss that one corner does not see, and cannot end.

The stage now sets false paths to and from egress_clk in every mode of its
scene session, for its repairs only, as route-3's clock stage did, and stops
the hold repair at 3% of the cells in buffers (commit 11be83f). The egress
outputs' own hold is then left to sign-off, one corner a run; on cts-6 it
reads +13.0 ps at FF with placement parasitics, so a routed miss there needs
a repair in a session of one corner. That run, grt-5, was started on cts-6
at the end of this pass. It ended in 105 minutes on 8 threads: its hold
repair stopped at its buffer bound (about 2,500 buffers), and the
stage's own reports (both corners loaded, global-route parasitics) read
-121.8 ps in ``full`` at SS (a dispatch queue gate's enable, TNS -24.3 ns),
+108.3 ps for clk_core in ``reduced``, and -115.0 ps of hold in ``full`` and
-86.2 ps in ``shift``, at 59% utilization. The detailed route of route-4 was
started on it and had not ended when the pass was recorded. Its scene report
after the global route still reads -135.0 ps at
``egress_data[83]`` and -93.9 ps at ``egress_valid`` in the scenes: the egress
ports also carry budgets against clk_core with a reference register
(``-reference_pin``), and the scenes misread those as well, so false paths on
egress_clk alone do not take them out. With the slow corner alone loaded,
cts-6 reads ``egress_data[83]`` as met by +91.2 ps against clk_core and
+37.4 ps against egress_clk, and ``egress_valid`` short by 16.0 ps, where the
scenes read -93.9 ps. The next attempt must leave every
port path out of the scene hold repair and repair port hold in a session of
one corner.

Next steps
----------

- The registered lookup of the FIFO head is bounded as a crossing by one
  pll_hi period without clock latency, as every FIFO word is. The word is
  written at the clk_fab edge at which the write pointer moves, the pointer
  passes two clk_core stages, and the lookup registers capture only with
  ``beat_valid`` high, at the third clk_core edge after that write or later,
  so the word has at least two core periods less the difference of the two
  trees' latencies. A bound of two periods less that difference would carry
  the derivation beside it in ``sdc/rab_crossings.sdc``. It changes every
  stage from placement on, so it was left for the next run.
- The egress outputs' hold against egress_clk, left out of the scene repair,
  needs its own check and, if routed timing misses it, a repair in a session
  of one corner.
- The scan chains are stitched by placement before the tree and were not
  ordered by leaf after it.

Closure, fifth pass (place-10 to route-5)
=========================================

The fourth pass left grt-5 at -121.8 ps of setup in ``full`` at SS and its
hold repair stopped at its buffer bound; the detailed route started on it
ended unfinished with that session. This pass reads grt-5's database
one corner at a time, tries the global route itself on that database, and
takes what it finds into route-5: place-10 and place-11, cts-7 and grt-6.

What grt-5 showed
-----------------

Read with one corner loaded (``flow_open_corner``), grt-5's global routes
give a different picture from the stage's two-corner reports:

.. list-table::
   :header-rows: 1

   * - reading of grt-5, ``full``
     - two corners loaded
     - one corner loaded
   * - worst hold at FF
     - -115.0 ps at ``egress_data[72]``
     - -80.8 ps at a scan hop (``core_read_data[9]`` to
       ``plane_release_ctx[4]``/SI); ``egress_data[72]`` met by +44.3 ps
   * - hold endpoints short at FF
     - 2,687
     - 2,412
   * - largest hold classes at FF
     - egress outputs (256 at -115.0 ps)
     - plane data inputs to ``fifo_data`` (430, up to -49.1 ps), FIFO
       entries behind their gates (917, up to -34.5 ps: the gated
       entries' clock comes 57 ps after ``fifo_data``'s at FF), SRAM write
       data (648, up to -21.7 ps), 404 others
   * - setup endpoints short at SS
     - 850
     - 798

Three causes follow. The two-corner reports and the scene repair misread
the port budgets that count from a reference register: the egress outputs
by up to 159 ps. The hold repair ran out of its 3% buffer bound on real misses as
well. And the worst setup endpoint, -121.8 ps from ``egress_ready`` to the
enables of the egress queue's entry gates, carried two hold buffers that the
misread port budget had put on ``egress_ready``; without them it is still
about 52 ps short, since the gates' clock comes 126 ps ahead of the egress
registers' (a gate and its subtree).

The loss between the clock stage and the global route was the larger part.
cts-6 read -83.5 ps; the global route alone took ``full`` at SS to -309.5
ps before any repair. Its routes had put long critical nets on M2 and M3,
whose resistance is 46 and 36 ohm/um against 12 on M6 and M7, and M7
carried 12% of the demand. Trial global routes on grt-5's own database
(``5_0_test_ports.odb``, 7 and 4 threads, setup in ``full`` at SS on the
global-route estimate, one session each):

.. list-table::
   :header-rows: 1

   * - ``global_route`` options
     - WNS (ps)
     - TNS (ns)
     - endpoints short
     - route time (s)
   * - as grt-5
     - -256.0
     - -111.9
     - 1,704
     - 446
   * - ``-critical_nets_percentage 10``
     - -256.0
     - -111.9
     - 1,704
     - 438
   * - ``-resistance_aware``
     - -52.4
     - -11.6
     - 627
     - 667

One bound from the fourth pass's next steps cannot be taken: the FIFO-entry
crossing into the registered lookup was to be bounded by two core periods
less the difference of the trees. The specification's limits hold every
``set_max_delay`` to 0.8889 ns (``max_delay_ns``), so the bound stays at
one pll_hi period and the lookup has to fit it.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - cause it answers
   * - the egress queue's entry gates open on ``lanes_valid`` and
       ``egress_valid`` or ``queue_any``, registers only
     - 38f55fb
     - grt-5's worst setup, ``egress_ready`` to the gates' enables (the
       write that this adds lands only in an empty queue; two assertions)
   * - stage reports load one corner a session: setup, slack table and
       totals at SS, hold at FF
     - 38f55fb
     - two-corner reports misread port budgets
   * - a second setup repair after legalization
     - 431afe6
     - legalization cost 8.4 ps (place-9) and 23.0 ps (place-10)
   * - ``global_route -resistance_aware``
     - 431afe6
     - long critical nets on M2 and M3 (trial table above)
   * - port hold repaired after the scene session, one corner and one mode
       a session, on the stage's global routes with incremental routing
     - 431afe6
     - port budgets misread with several corners loaded
   * - scene hold repair bounded at 6% of the cells in buffers, not 3%
     - 431afe6
     - grt-5 stopped at its bound with 2,412 endpoints short at FF
   * - the scene repair's exceptions (port hold, egress_clk, test_mode in
       ``shift``) appended to each mode's resolved constraints
     - e00a3b7
     - ``set_mode`` does not scope later SDC commands; grt-5's egress_clk
       false paths reached only ``shift``

Two trials decided the port-hold design. On cts-6's database with the
placement estimate, which takes every clock wire at 51 ohm/um, the egress
tap's first delay buffer alone read 112 ps at FF, the worst port hold read
-132.0 ps, and a repair of ``full`` at FF put in 5,783 buffers. On grt-5's
global routes a fresh session read -49.1 ps, extended the routes
incrementally (``global_route -start_incremental`` on the database's own
routes) and took the worst port hold to +9.7 ps with 1,599 buffers and 20
seconds of incremental routing.

Placement
---------

The entry-gate change alone gave place-10 -46.8 ps in ``full`` at SS (ideal
clocks, same flow as place-9, 6 threads), worst at ``write_starved`` from
``release_full``; its repair had ended at -23.8 ps before legalization.
With the second repair after legalization, place-11 (same netlist and
threads) reads -4.9 ps, TNS -20.5 ps, at 22,692 um2 (56%), against the
target of +45 ps. 708 endpoints lie under +45 ps; by start and end:

.. list-table::
   :header-rows: 1

   * - start -> end (place-11, ``full``, SS)
     - worst (ps)
     - endpoints under +45 ps
   * - FIFO read pointer -> registered lookup (``fifo_in_window_q``)
     - -4.9
     - 4 (8 with the taken flag)
   * - ``arrival_slot``, ``arrival_ctx`` -> ``eop_ctx``, ``next_bank*``,
       ``frontier``, ``ready_*``, ``age``, ``issue_seq``
     - -3.3
     - 510
   * - ``write_starved`` -> ``next_bank0``, ``age``, ``issue_seq``,
       ``ready_one``
     - -2.6
     - 65
   * - ``issue_seq`` -> ``next_valid``, ``issue_seq``, ``last_ctx``
     - +1.0
     - 52
   * - ``release_full`` -> window check, bank data, ``write_starved``; and
       other classes
     - +10.1
     - 73

The dispatch scheduler's loop (arrivals and starvation flags into the
32-way round robin and back into the ready flags) is now the bulk of the
distance to +45 ps, as the fourth pass listed. ``runs/place_layout.png``
(``make picture``) shows place-11: plane FIFOs in blue along the north
edge, the crossbar in orange below them, bank logic in light green in the
channels, the context array in red over the south and east, and dispatch
in dark green in the channels and along the east edge.

Clock trees
-----------

cts-7 on place-11, ``make check-clock`` with ``CLOCK_PARASITICS=global_route``
(the check's own global route, not resistance-aware):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - clk_core insertion / skew (ps)
     - 316.4 / 62.5
     - 225.3 / 46.7
     - 350 / 80
   * - clk_fab insertion / skew (ps)
     - 289.2 / 94.6
     - 201.3 / 70.7
     - 350 / 80
   * - egress port registers from their mean (ps)
     - 12.4
     - 9.7
     - 44.4 (5% of the period)
   * - clock-pin slew at TT (ps)
     - 152.5 at one pin
     -
     - 60

clk_core meets at both corners. clk_fab misses 80 ps at SS: its earliest
pin is the release FIFO's write-pointer synchronizer (194.6 ps) and its
latest a plane FIFO entry behind its gate clone (289.2 ps); the same gated
entries come 57 ps after ``fifo_data`` at FF on grt-5 and make its largest
hold class. The one slow clock pin, ``u_clock_mux.u_sync_done_lo.sync_stage1``,
is cts-6's: the global-route stage's test-port session buffers it (far-pin
rule), after the clock stage's database that this check reads.

Global route
------------

The first grt-6 (431afe6) was stopped after its global route, once a trial
showed that its port exceptions had not reached ``full`` and ``reduced``
(``set_mode`` does not scope them; commit e00a3b7). Its global route took
28 minutes in the router, ended with no overflow, and read -67.7 ps in ``full`` at
SS before any repair, against -309.5 ps in grt-5. grt-6 was then restarted
on the same cts-7 database with the exceptions in the resolved constraints
(e00a3b7, 8 threads). Its scene report after the global route:

.. code-block:: text

   scenes: global route ss_full    max    -65.5 u_core.issue_seq[255]$_SDFFE_PN0P_/D     min    -49.8 u_core.gen_bank[5].u_bank.u_ram/ce_in
   scenes: global route ss_reduced max     42.0 u_core.u_context_array.gen_lookup[2].fifo_in_window_q$_DFF_P_/D min    -49.8 u_core.gen_bank[5].u_bank.u_ram/ce_in
   scenes: global route ss_shift   max    240.8 u_clock_mux.u_gate_hi.u_icg/ENA          min    -49.8 u_core.gen_bank[5].u_bank.u_ram/ce_in
   scenes: global route ff_full    max    180.9 u_core.u_dispatch.credit[2]$_SDFF_PN1_/D min    -63.9 u_core.gen_bank[5].u_bank.u_ram/ce_in

With the port paths out, the scenes' worst hold is a real one, the SRAMs'
chip enables, and the egress outputs no longer lead it. The global route
(22 minutes in the router, 25 with pin access; no overflow; 38.5% of the
derated resources, M7 at 17.8% against 12.0% in grt-5) and design repair
(27 minutes: 658 slew and 385 long-wire repairs, 1,182 buffers) left
``full`` at -65.5 ps with 752 endpoints short over the scenes. Setup
repair over the six scenes then ran at about 21 seconds an iteration,
against 8.6 in grt-5, on the worst quarter of the endpoints (188). It went
past its cap of 300 iterations, as in grt-4, and was stopped by hand at its
305th, nearly two hours in, so that this pass could land within its session:
worst -40.1 ps (best -37.6 ps at the 280th), total of the endpoints it
works on from -23.0 to -11.1 ns, 28 buffers inserted and 217 cells resized.
grt-6 therefore wrote no database and ran neither its hold repair nor its
port sessions; the stage's reports do not exist for it.

A trial of the clk_fab next step below ran on the same placement (cts on
place-11, 3 threads, ``make check-clock`` on global routes): counting each
clk_fab clone's delay on the clock stage's global routes instead of the
placement estimate cut the clones' delay buffers from 186 to 137 but left
clk_fab's skew at 95.3 ps at SS, between the same two pins (the release
FIFO's write-pointer synchronizer at 193.1 ps and a plane 3 FIFO entry at
288.4 ps), and clk_core's skew read 84.1 ps. The late entries are late by
their own leaves, not by the delay ahead of their clones, so the trial was
not taken.

Next steps
----------

- Repair setup where only setup binds: the FF and ``shift`` scenes carry
  +180 ps or more, so a session of the two SS scenes (or of one corner,
  after the scene session, with incremental routing as the port sessions
  do) should do the same work at about a third of the cost, and a bound
  that the repair honours (a time or a count of iterations checked from
  outside) is needed, since ``-max_iterations`` is not. Then the stage can
  finish within a session: global route 25 minutes, design repair 27, setup
  and hold repair, six port sessions.
- The dispatch scheduler's loop (arrivals and starvation flags through the
  round robin into the ready flags, 627 of place-11's 708 endpoints under
  +45 ps) needs a change of its own for the placement target. The window
  check's registered lookup still has the single worst endpoint, with 8
  endpoints under +45 ps.
- clk_fab: the gated plane FIFO entries end 57 ps after ``fifo_data`` at FF
  and up to 94.6 ps after the earliest clk_fab pin at SS. Counting the
  clones' delays on global routes did not move it (trial above); the late
  leaves of the far plane FIFOs and the early synchronizers beside the root
  need balancing by the tree itself, as clk_core's taps are.
- The scan chains are still stitched by placement before the tree.
