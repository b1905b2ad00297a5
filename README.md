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

`main` carries RTL, constraint and flow repairs made after route-3, laid
out as run route-7 (closure record, ninth pass): grt-8's database routed
again with every non-default rule at single width, then the
threshold-voltage ECO. Route-7's whole `signoff run --record` on commit
d7c5df8 gives **SIGNOFF OPEN**: 27 checks pass, drc, lvs and rebuilt among them; slack and electrical are open, each on its row in `signoff/pending`, and nothing else fails. So the block is not signed
off and release 1.1 stays the release. Excerpt: `runs/route7_signoff.txt`.
A hold ECO on route-7 (`make eco-hold`, commit 14002c5) met hold at SS and
TT and read -10.5 ps at FF, but its database failed sign-off's drc and lvs,
so it is not the final database.

![Routed layout of route-7, before fill: units coloured, banks and keep-out outlined](runs/route7_layout.png)

The repairs on `main`, each with the check that shows it:

| repair | check, and the bad input that it fails on |
| --- | --- |
| The held rate select is cleared synchronously in clk_fab, through a two-stage reset synchronizer, so `STATUS` on `ahb_hrdata` changes only on clk_fab edges when both resets fall | `make check-status-reset`: passes; fails on an RTL copy with the old asynchronous clear |
| Either reset stops the core's plane FIFO pops and release FIFO pushes at once through `core_ready`, before the fabric side flushes its pointers, and `release_full` reads full for any count at or above the depth | `make check-reset-alone`: passes; fails on a copy with the release push ungated (`write_not_full`) and on one with the plane pops ungated (a bound checker that no pop meets a flush) |
| The hand-off models put clk_core's tree paths on the PLL pin whose leg is open | `make check-abstract` compares every model's clock tree paths with the netlist's within 4 ps: passes on route-7's models (d7c5df8's `handoff/`), fails on models with the paths on the closed leg's pin, the fault of release 1.1's models |
| The hand-off's early model moves its value at the smallest load onto the late model's footing, where the timer reads that load with the output net's wire and write_timing_model without | the stage's own guard (late arcs within 1 ps of write_timing_model's) stopped route-6's hand-off at 3.6 ps; on route-7 every model is written, the late arcs within 0.40 ps |
| The detailed route takes every non-default rule to single width on every layer (the clock trunk's rule had double width on M6 and M7) | sign-off's drc: 19 markers of M6.W.3 on route-6, none on route-7 |
| The SRAM's typical view is scaled to SS (1.41) and FF (0.74) by the kit's own delay ratio, delays and setup and hold checks, and the flow and sign-off read the scaled view of each corner | `signoff run --early` on place-15, and route-6's whole run (sdc, constrained, exceptions, macros pass) |
| Synthesis keeps the kit flow's area script on purpose, without the delay target that it ignored | a synthesis with the target put back gave a byte-identical netlist |
| The threshold-voltage ECO applies its swaps to a copy of the routed database by `swapMaster`, and the final stage stops on an unwired signal net | the final stage fails on the ECO's first route-6 database, which had lost the wires of 3,086 nets (sign-off's lvs found them open) |

On the RTL of `main`, these ran and passed: the bench, gate-level
simulation, coverage (100% of lines and branches) and mutants in route-6's
whole sign-off run (85cf7c0); mutants 28 of 30 and 19 of 20 (survivors 13,
27 and 90, with their reasons in the verification table) in CI on a clean
clone of 1e51fb3; the own checks of the RTL (`check-status-reset`,
`check-reset-alone`, `check-random-start`, `check-rate-drift`,
`check-throughput`: 100.00% sustained at full rate, worst of 20 seeds, and
99.96% at reduced rate) on 1e51fb3; and on route-6's final database
`check-scan` (16 of 16 chains) and `check-scan-enable`.

Open, each in `signoff/pending` with its cause and attempts (closure record):

- Setup: -32.2 ps (39 endpoints, TNS -0.24 ns) in `full` at SS, the plane FIFO read pointer into the
  window check.
- Hold: -33.7 ps at SS (6 endpoints), -38.5 ps at TT (42), -42.6 ps at FF (294 in `full` and `reduced`, 358 in `shift`). The worst at SS and TT is a scan hop
  between clones on different taps: the chains are stitched by location
  before the tree, and ordering them after it is not yet done. The hold ECO
  (`make eco-hold`) met hold at SS and TT on route-7, but its whole-block
  route wrote no patch rectangles and its database failed sign-off's drc
  and lvs, so it is not in the final database.
- Signal slew: 101 pins over 320 ps at SS and 7 at TT, worst 499.3 ps (the same pins as route-6).
- Clock trees (`make check-clock`): clk_core skew 95.2 ps at SS, clk_fab
  85.6 ps at SS and 85.7 ps at FF, against 80 ps; insertion meets. The
  tree was built with the trunk rule at double width and not built again.
- Placement misses the +45 ps closure target (place-15, -3.0 ps, 386
  endpoints under +45 ps).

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
- `make check-clock`'s bad case shows nothing on route-7, since the good
  tree already misses clk_fab's skew.
- The hold ECO counts each buffer's delay from one point of the kit's
  Liberty tables (24, 17 and 12.5 ps at SS, TT and FF, 36 ps for setup at
  SS), not from timing the new chain, and lists endpoints on the database
  before the whole block is routed again; its route-7 database still read
  -10.5 ps of hold at FF.
- The clock trunk's rule is created at double width in the tree script and
  narrowed only at the detailed route, so route-7's tree and global route
  were built on double-width wires and the tree was not balanced again on
  single-width ones (`make check-clock` reads its skew on the result).

The design review table is in the Design review document under `doc/`, the
verification table at the end of the specification (`doc/interface.rst`),
and the Murphi models in the Protocol model check document.

## Targets

Route-7's rows come from its whole `signoff run --record` on commit d7c5df8
(`runs/signoff.csv`, `runs/route7_signoff.txt`) or from the own check that
each names, on its final database. Release 1.1's rows come from the whole
`signoff run --record` of route-3 on commit d2c2f62 (release record,
closure record). Each other row names its run and commit.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| egress throughput, full rate, sustained after the fill, worst of 20 seeds | at least 99% | 100.00% | `make check-throughput` | 1e51fb3 |
| egress throughput, full rate, start-up window of seed 1 | (figure only) | 99% | route-7 sign-off, bench `workload` | d7c5df8 |
| egress throughput, reduced rate | at least 99% | 99.96% | route-7 sign-off; `make check-throughput` | d7c5df8, 1e51fb3 |
| first-beat latency | at most 9 cycles | 9 cycles | route-7 sign-off, bench `latency` | d7c5df8 |
| mutants caught | 26 of 30, 14 of 20 of control | 28 of 30, 19 of 20 | CI, `make ci` on a clean clone | 1e51fb3 |
| coverage, lines and branches | 90% | 100%, 100% | same run | 1e51fb3 |
| cells at synthesis | ceiling 100,000 | 79,629 (`check-cells`), 79,621 (sign-off) | `make check-cells`; route-7 sign-off | 1e51fb3, d7c5df8 |
| SLVT share, placed | at most 35% | 14.7% | `make check-slvt`, place-15 | 1e51fb3 |
| clk_core setup slack, full, SS, placed | +45 ps (closure target) | -3.0 ps (miss), 386 endpoints under +45 ps | place-15 | 1e51fb3 |
| setup slack, full, SS, route-7 | 0 ps | -32.2 ps (miss), 39 endpoints, TNS -0.24 ns | route-7 sign-off | d7c5df8 |
| setup slack, reduced and shift, route-7 | 0 ps | met | route-7 sign-off | d7c5df8 |
| hold slack, route-7 | 0 ps | -33.7 ps at SS, -38.5 ps at TT, -42.6 ps at FF (miss) | route-7 sign-off | d7c5df8 |
| clk_core insertion and skew, SS, route-7 | 350 ps, 80 ps | 310.3 ps, 95.2 ps (skew miss); FF 218.2 ps, 63.6 ps | `make check-clock` | d7c5df8 |
| clk_fab insertion and skew, SS, route-7 | 350 ps, 80 ps | 280.8 ps, 85.6 ps (skew miss); FF 85.7 ps skew (miss) | `make check-clock` | d7c5df8 |
| port skew, route-7 | 44.4 ps clk_core, 55.6 ps clk_fab (full) | met (clocks, 21 of 21 items) | route-7 sign-off | d7c5df8 |
| clock-pin slew, TT, route-7 | 60 ps | met (clocks, 21 of 21 items) | route-7 sign-off | d7c5df8 |
| signal slew, route-7 | 320 ps | 499.3 ps, 101 pins at SS, 7 at TT (miss); FF met | route-7 sign-off | d7c5df8 |
| static IR drop, route-7 | 3% per rail | met (ir, 2 of 2 items) | route-7 sign-off | d7c5df8 |
| power, TT, workload, route-7 | | 106.1 mW | route-7 sign-off | d7c5df8 |
| outline | 4:3, at most 41,574.1 um2 | 235.44 x 176.58 um | route-7 sign-off (placement) | d7c5df8 |
| cell area, route-7 final database | | 13,309 um2 cell area (sign-off) | route-7 sign-off | d7c5df8 |
| scan shift, 16 chains, route-7 | every chain | 16 of 16 on the hold ECO's database (not run on the final one) | `make check-scan` | d7c5df8 |
| LVS, routing, route-7 | clean | PASS | route-7 sign-off | d7c5df8 |
| DRC, route-7 | clean | PASS (no M6.W.3; route-6 had 19) | route-7 sign-off | d7c5df8 |
| timing models against the netlist, route-7 | 4 ps | every port group and clock tree path within 4 ps | `make check-abstract`, VT database models | bcb3b90 |
| setup slack, full and reduced, SS, release 1.1 | 0 ps | -237.4 ps, -31.8 ps (miss) | route-3 sign-off | d2c2f62 |
| hold slack, release 1.1 | 0 ps | -67.5 ps at SS, -122.8 ps at FF, -95.7 ps in shift at SS (miss) | route-3 sign-off | d2c2f62 |
| clk_core insertion and skew, SS, release 1.1 | 350 ps, 80 ps | 464.2 ps, 216.5 ps (miss) | `make check-clock`, route-3 | d2c2f62 |
| clock-pin slew, signal slew, release 1.1 | 60 ps, 320 ps | 76.1 ps on 4 pins, 389.9 ps on 304 pins (miss) | route-3 sign-off | d2c2f62 |
| DRC, LVS, routing, release 1.1 | clean | PASS | route-3 sign-off | d2c2f62 |
| power, standard cells, workload, release 1.1 | | 29.1 mW at SS, 33.4 mW at TT | `make power-corners`, route-3 | 34a8d82 |
| timing models against the netlist, ports, release 1.1 | 4 ps | 0.52 ps in setup, 0.65 ps in hold | `make check-abstract`, route-3 views | 34a8d82 |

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
| `make final` | the clock trees, resistance-aware global routing with design and setup repair in `full` at SS (`make grt-setup`), a fresh global route with hold repair in all six scenes (three modes at SS and FF, port paths left out, bounded at 2% of the instances), port and SRAM-input hold repair one corner and one mode a session, design repair on fresh routes after the hold buffers, a last fresh global route for the guides, detailed routing with every non-default rule at single width, the threshold-voltage ECO on the routed database, fill (stopping on any unwired signal net), the final database, netlist, parasitics and GDS |
| `make hold` | trial stage, outside the layout that `make final` builds and outside CI: hold repair in every mode at SS and FF on fresh global routes; it last ran as hold-3 on grt-3, with the stage script of commit e625502 |
| `make eco-vt` | threshold-voltage swaps on the failing setup paths of the routed database, chosen by the resizer and applied by `swapMaster` to a copy of the routed database, no cell moved, added or rewired and no wire lost; `make final` takes its result, and `make final ROUTED=5_2_route` the router's |
| `make eco-hold` | hold ECO on the threshold-voltage ECO's database: each endpoint's hold and setup slack listed in nine sessions (three corners, three modes), BUFx2 RVT chains in front of every endpoint under +2 ps of hold at any corner, within its setup slack at SS, new cells legalized and the whole block routed again; outside the layout that `make final` builds and outside CI, `make final ROUTED=5_4_hold` takes its result. It ran on route-7 with the flow of commit 14002c5, and its database failed sign-off's drc and lvs (closure record, ninth pass) |
| `make eco` | the scripted timing ECO on the routed database, one session a corner, outside the layout that `make final` builds and outside CI; `make final ROUTED=5_3_eco` takes its result. It last ran on route-2, with the flow of commit 0530cff, and stopped (closure record) |
| `make handoff` | hand-off views: abstract LEF, resolved constraints of each mode, late and early timing models of both functional modes at both corners and of shift at SS (one corner a session, `HANDOFF_JOBS` sessions side by side), netlist, SPEF and GDS, with checksums |
| `make handoff-views` | copies the small views (LEF, Liberty, SDC) into `handoff/` |
| `make check-abstract` | times a wrapper around the timing models against the netlist with its parasitics, per port group, compares every clock pin's clock tree paths with the netlist's clock latency, and runs three bad sets of models that must fail |
| `make power-corners` | block power at SS and TT on the final database, with the activity of sign-off's power check (run after `signoff run`) |
| `make signoff` | from a clean checkout, the flow to GDS, the hand-off views, every own check (`check-` targets), the whole `signoff run`, which runs even when an own check fails, and `power-corners` |
| `make picture-route` | picture of the routed database before fill, coloured by unit; `ROUTE_PICTURE` names the file (route-7: `runs/route7_layout.png`) |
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
