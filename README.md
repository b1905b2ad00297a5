# Quilotoa-RAB

Quilotoa-RAB is the fabric cell reassembly buffer of one 200G egress port
group of a router line card. Four asynchronous fabric planes deliver 64-byte
cells out of order. The block steers each cell into one of eight 256x128
SRAM banks by its sequence number, keeps a 16-cell window for each of 32
reassembly contexts, and sends the in-order prefix of every context out of a
256-bit egress port at one beat a core cycle. It is one flat level in ASAP7,
built for 1.125 GHz in full-rate, reduced-rate and scan-shift modes on one
database.

**Release 1.1** (commit b653856, run route-3): `signoff run --release` gives
SIGNOFF FAIL, with 26 checks passed and slack, clocks, electrical and goals
failed. The block is **not signed off**. Release 1.1 is the database of
release 1.0 with early timing models added to the hand-off; its RTL is that
of commit 0530cff and its flow that of commit d2c2f62. The release record is
in `runs/release.rst`.

![Routed layout of route-3, before fill: units coloured, banks and keep-out outlined](runs/route_layout.png)

## Status

`main` carries RTL, constraint and flow repairs made after route-3, which
are being laid out once, as run route-6 (closure record, eighth pass).
Route-6 has reached the design repair of its global-route stage (grt-8). Setup in `full` at SS reads -11.8 ps on its fresh global
route, and hold -32.0 ps at SS and -40.0 ps at FF after 1,879 hold buffers,
the worst at one scan hop (stage report, six scenes). The port and
SRAM-input sessions then left no such path short of hold (worst +3.3 ps),
and design repair on fresh routes mended 150 slew misses (254 buffers),
after which `full` at SS read -17.0 ps.
The rest is not yet run, so release 1.1 stays the release, and the figures
of its sign-off stand below beside route-6's.

The repairs on `main`, each with the check that shows it:

| repair | check, and the bad input that it fails on |
| --- | --- |
| The held rate select is cleared synchronously in clk_fab, through a two-stage reset synchronizer, so `STATUS` on `ahb_hrdata` changes only on clk_fab edges when both resets fall | `make check-status-reset`: passes; fails on an RTL copy with the old asynchronous clear |
| Either reset stops the core's plane FIFO pops and release FIFO pushes at once through `core_ready`, before the fabric side flushes its pointers, and `release_full` reads full for any count at or above the depth | `make check-reset-alone`: passes; fails on a copy with the release push ungated (`write_not_full`) and on one with the plane pops ungated (a bound checker that no pop meets a flush) |
| The hand-off models put clk_core's tree paths on the PLL pin whose leg is open | `make check-abstract` compares every model's clock tree paths with the netlist's within 4 ps; fails on models with the paths on the closed leg's pin, the fault of release 1.1's models (tried on cts-8's database) |
| The SRAM's typical view is scaled to SS (1.41) and FF (0.74) by the kit's own delay ratio, delays and setup and hold checks, and the flow and sign-off read the scaled view of each corner | `signoff run --early` on place-15 (sdc, constrained, exceptions pass) |
| Synthesis keeps the kit flow's area script on purpose, without the delay target that it ignored | a synthesis with the target put back gave a byte-identical netlist |

On the RTL of `main` (commit 1e51fb3), these ran and passed: the bench
(12 runs), coverage (100% of lines and branches) and mutants (28 of 30, 19
of 20; survivors 13, 27 and 90, with their reasons in the verification
table), by `signoff run --only lock,design,bench,mutants,coverage`; the own
checks of the RTL (`check-status-reset`, `check-reset-alone`,
`check-random-start`, `check-rate-drift`, `check-throughput`: 100.00%
sustained at full rate, worst of 20 seeds, and 99.96% at reduced rate); the
cell count (79,629), SLVT share (14.7%), floorplan and four-state checks on
place-15; `signoff run --early` on place-15; and `signoff run --only
crossings,rtl,structure` on cts-8's database.

Open, each in `signoff/pending` with its cause and attempts (closure record):

- Route-6 has reached the design repair of its global-route stage. Its
  last fresh global route, detailed route, threshold-voltage ECO,
  final database, hand-off views, the own checks of the routed design
  (`check-scan`, `check-scan-enable`, `check-clock`, `check-abstract`) and
  the whole `signoff run` have not run, so no repair above is yet signed
  off in a layout, and release 1.1 stays the release.
- Release 1.1 (route-3) misses setup (-237.4 ps in `full`, -31.8 ps in
  `reduced` at SS), hold (-67.5 ps at SS, -122.8 ps at FF, -95.7 ps in
  shift), clk_core's tree (464.2 and 216.5 ps at SS), port skew (57.8 ps),
  clock-pin slew (4 pins at 76.1 ps at TT) and signal slew (304 pins over
  320 ps). Its figures through the banks are estimates on the SRAM's
  typical view.
- Release 1.1's hand-off models carry clk_core's tree paths on the PLL pin
  whose leg is closed (`handoff/`, 509.4 ps on pll_lo in `full` at SS).
  That fault is the bad case of the new comparison in `make
  check-abstract`, which has not run on route-3's netlist; new models wait
  for route-6's final database.
- Placement misses the +45 ps closure target by 48.0 ps (place-15, the FIFO
  head lookup), with 386 endpoints under +45 ps.
- Global route (grt-8): `full` at SS -11.8 ps, hold -32.0 ps at SS and
  -40.0 ps at FF after the six-scene repair, which stopped at its bound of
  2% (1,879 buffers); its first start, bounded at 6%, stalled with its TNS
  flat and was stopped (closure record, eighth pass).
- The scan chains are stitched by location before the tree, so a hop can
  join clones of one gated group on different taps; the worst hold endpoint
  of grt-8 is such a hop (`popped_q[38]` to `popped_q[66]`, clocks 125 ps
  apart at SS). Ordering the chains after the tree is not yet done.

Listed weaknesses of the tests:

- The lone-grant partner match of the dispatch scheduler is covered by an
  assertion only, with no port-level test.
- `make check-reset-alone` and `make check-status-reset` run FIFO depth 8
  only, at fixed seeds; the ungated release push fires its assertion at 2
  to 3 of 140 reset points, so a change of RTL timing can let that bad case
  pass, which the check then reports. The flush checker samples a clk_fab
  signal at clk_core edges, which is sound only in zero-delay simulation.
- The bench checks for no wait state on fabric-domain registers only, not
  on writes to core-domain registers or unmapped addresses.
- A cut on a higher plane that meets a copy of its cell on a lower plane in
  the same core cycle is taken by the RTL and is a duplicate in the bench's
  reference model; no run drives that order (pipeline record).
- Mutant survivors 13, 27 and 90 remain, with their reasons in the
  verification table.

The design review table is in the Design review document under `doc/`, the
verification table at the end of the specification (`doc/interface.rst`),
and the Murphi models in the Protocol model check document.

## Targets

Release 1.1's layout and timing figures come from the whole `signoff run
--record` of route-3 on commit d2c2f62 (`runs/signoff.csv`, closure
record). Route-6's rows come from the flow's own stage reports, not from
sign-off, which has not run on it. Each other row names its run and
commit.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| egress throughput, full rate, sustained after the fill, worst of 20 seeds | at least 99% | 100.00% | `make check-throughput` | 1e51fb3 |
| egress throughput, full rate, start-up window of seed 1 | (figure only) | 99.00% | CI, `make ci` on a clean clone, bench `workload` | 1e51fb3 |
| egress throughput, reduced rate | at least 99% | 99.96% | `make check-throughput`; the same in CI, bench `backpressure +reduced` | 1e51fb3 |
| first-beat latency | at most 9 cycles | 9 cycles | CI, bench `latency` | 1e51fb3 |
| mutants caught | 26 of 30, 14 of 20 of control | 28 of 30, 19 of 20 | CI, `make ci` on a clean clone | 1e51fb3 |
| coverage, lines and branches | 90% | 100%, 100% | same run | 1e51fb3 |
| cells at synthesis | ceiling 100,000 | 79,629 | `make check-cells` | 1e51fb3 |
| SLVT share, placed | at most 35% | 14.7% | `make check-slvt`, place-15 | 1e51fb3 |
| clk_core setup slack, full, SS, placed | +45 ps (closure target) | -3.0 ps (miss), 386 endpoints under +45 ps | place-15 | 1e51fb3 |
| setup slack, full, SS, global route, route-6 | 0 ps | -11.8 ps (miss), after the six-scene hold repair | grt-8, six-scene stage report | 1e51fb3 |
| setup slack, reduced, SS, global route, route-6 | 0 ps | +48.9 ps (worst of every clock, at `ahb_hrdata[2]`) | same run | 1e51fb3 |
| hold slack, global route, route-6 | 0 ps | -32.0 ps at SS, -40.0 ps at FF (miss), after the six-scene repair; ports and SRAM inputs +3.3 ps after their sessions | same run | 1e51fb3 |
| setup slack, full, SS | 0 ps | -237.4 ps (miss) | route-3 sign-off | d2c2f62 |
| setup slack, reduced, SS | 0 ps | -31.8 ps (miss) | route-3 sign-off | d2c2f62 |
| hold slack | 0 ps | -67.5 ps at SS, -122.8 ps at FF, -95.7 ps in shift at SS (miss) | route-3 sign-off | d2c2f62 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 464.2 ps, 216.5 ps (miss) | `make check-clock`, route-3 | d2c2f62 |
| clk_fab insertion and skew, SS | 350 ps, 80 ps | 261.2 ps, 53.9 ps | `make check-clock`, route-3 | d2c2f62 |
| clock-pin slew, TT | 60 ps | 76.1 ps on 4 pins (miss) | route-3 sign-off | d2c2f62 |
| signal slew, SS | 320 ps | 389.9 ps, 304 pins (miss) | route-3 sign-off | d2c2f62 |
| static IR drop | 3% per rail | 1.72% VDD, 1.52% VSS | route-3 sign-off | d2c2f62 |
| power, TT, workload | | 98.75 mW | route-3 sign-off | d2c2f62 |
| power, standard cells, workload | | 29.1 mW at SS, 33.4 mW at TT | `make power-corners`, route-3 | 34a8d82 |
| outline | 4:3, at most 41,574.1 um2 | 235.44 x 176.58 um | `make check-floorplan`, route-3 | d2c2f62 |
| utilization of the final database | | 61.9% of the core less the keep-out | `make check-floorplan CHECK_STAGE=6_final`, route-3 | d2c2f62 |
| scan shift, 16 chains | every chain | 16 of 16 | `make check-scan`, route-3 | d2c2f62 |
| DRC, LVS, routing | clean | PASS | route-3 sign-off | d2c2f62 |
| timing models against the netlist, ports | 4 ps | 0.52 ps in setup, 0.65 ps in hold | `make check-abstract`, route-3 views | 34a8d82 |

Release 1.1's timing through the SRAMs rests on the kit's typical view with
a 10% derate at SS and FF alike. On `main` the SRAM's delays and checks are
scaled to each corner; release 1.1's figures through the banks are
estimates on the typical model, and route-3 has not been timed again with
the scaling.

## Using the repository

You need the tools of the project's machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the installed sign-off command
`signoff`, which judges every result. `make model` also needs Debian's
`rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the cell-count, SLVT, floorplan and four-state checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and power grid, placement with scan chains and setup repair before and after legalization, reports of every mode (one corner a session) |
| `make final` | the clock trees, resistance-aware global routing with design and setup repair in `full` at SS (`make grt-setup`), a fresh global route with hold repair in all six scenes (three modes at SS and FF, port paths left out, bounded at 2% of the instances), port and SRAM-input hold repair one corner and one mode a session, design repair on fresh routes after the hold buffers, a last fresh global route for the guides, detailed routing, the threshold-voltage ECO on the routed database, fill, the final database, netlist, parasitics and GDS |
| `make hold` | trial stage, outside the layout that `make final` builds and outside CI: hold repair in every mode at SS and FF on fresh global routes; it last ran as hold-3 on grt-3, with the stage script of commit e625502 |
| `make eco-vt` | threshold-voltage swaps on the failing setup paths of the routed database, no cell moved, added or rewired (vt-1, closure record); `make final` takes its result, and `make final ROUTED=5_2_route` the router's |
| `make eco` | the scripted timing ECO on the routed database, one session a corner, outside the layout that `make final` builds and outside CI; `make final ROUTED=5_3_eco` takes its result. It last ran on route-2, with the flow of commit 0530cff, and stopped (closure record) |
| `make handoff` | hand-off views: abstract LEF, resolved constraints of each mode, late and early timing models of both functional modes at both corners and of shift at SS, netlist, SPEF and GDS, with checksums |
| `make handoff-views` | copies the small views (LEF, Liberty, SDC) into `handoff/` |
| `make check-abstract` | times a wrapper around the timing models against the netlist with its parasitics, per port group, compares every clock pin's clock tree paths with the netlist's clock latency, and runs three bad sets of models that must fail |
| `make power-corners` | block power at SS and TT on the final database, with the activity of sign-off's power check (run after `signoff run`) |
| `make signoff` | from a clean checkout, the flow to GDS, the hand-off views, every own check (`check-` targets), the whole `signoff run`, which runs even when an own check fails, and `power-corners` |
| `make picture-clock` | pictures of both clock trees on the final database under `runs/`, a line from each driver to each load |
| `make model` | the two Murphi models of the cell protocol and the core pipeline |
| `make check-floorplan` | holds the placed or routed design (`CHECK_STAGE`) to the floorplan and scan targets, and fails on the overlapping macro and, on a routed database, the M8 signal wire of `tests/cases/` |
| `make check-fourstate` | four-state Icarus run of the synthesized netlist, no unknown control output after reset, and its bad case |
| `make check-scan` | shift through all 16 chains of the final netlist in Icarus, and a broken chain that must fail |
| `make check-scan-enable` | traces the SE pin of every chained flop back to `scan_en` through buffers alone, matches the shift-mode false hold paths to chained flops, and a netlist with one SE moved that must fail |
| `make check-rate-drift` | the `rate_drift` run at four seeds with pll_lo drifting against pll_hi and a synchronizer model that adds a random cycle near an edge, and a clock mux whose legs do not wait for each other that must fail |
| `make check-clock` | insertion delay and skew of clk_core and clk_fab in both functional modes at SS and FF, and a bad tree that must fail |
| `make check-throughput` | sustained full-rate egress throughput at 20 seeds and reduced-rate throughput, each held to 99%, and two bad runs that must fail (half the egress ready duty, a window that starts before the fill) |
| `make check-random-start` | reset tests from random flop and SRAM contents in Verilator, and an RTL copy with `IRQ_STATUS` unreset that must fail |
| `make check-status-reset` | STATUS reads across each reset at reduced rate, with the design's assertions on and every clk_fab output held to its edges, and an RTL copy whose rate select clears between edges that must fail; `RTL_DIR` takes the RTL from another folder |
| `make check-reset-alone` | each reset alone 0.5 to 9 ns after the CTRL write of a rate switch, in full traffic with the design's assertions on and a bound checker that the core pops no plane FIFO during its flush, and two RTL copies that must fail (a release FIFO that takes pushes during the flush, plane FIFOs popped during it) |
| `make check-sources` | the committed bump feed points against those of the power grid script |

Build results go to `build/`, which is not committed. Every stage runs with
`THREADS` threads (8 by default) except the detailed route, which takes
`ROUTE_THREADS` (12), since the router's result follows its thread count and
route-3 was routed with 12.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's simulation model of `fakeram_256x128`, in which a write replaces the word |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the Murphi models |
| `sdc/` | constraints, one file per mode, sharing files by clock and interface |
| `flow/` | the Tcl flow library and the block's stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, integration notes, review table, model check |
| `handoff/` | the small hand-off views of the release database (LEF, Liberty, SDC), written by `make handoff-views` |
| `runs/` | run table, run records, release record, layout picture and report excerpts |
