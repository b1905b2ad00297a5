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
out as run route-8 (closure record, eleventh and twelfth passes): place-15,
the clock trees built with every non-default rule at single width and
their taps timed on a resistance-aware global route (cts-9), the
global-route stage (grt-9), the detailed route, the threshold-voltage ECO,
then two ECO rounds on the routed database. Each round repairs slew on the
extracted wires, repairs setup by sizing, puts in hold buffers from
endpoint lists of every mode and corner, and routes the whole block again.
The final database is the second round's (eco-2). Its whole `signoff run
--record` on commit 38d0c6f gives **SIGNOFF OPEN**: 27 checks pass, lock,
drc, lvs, clocks and rebuilt among them; slack and electrical are open,
each on its row in `signoff/pending`, and nothing else fails. So the block is not signed off and release 1.1 stays the release. Excerpt:
`runs/route8_signoff.txt`.

![Routed layout of route-8 after its second ECO round, before fill: units coloured, banks and keep-out outlined](runs/route8_layout.png)

The repairs on `main`, each with the check that shows it:

| repair | check, and the bad input that it fails on |
| --- | --- |
| The held rate select is cleared synchronously in clk_fab, through a two-stage reset synchronizer, so `STATUS` on `ahb_hrdata` changes only on clk_fab edges when both resets fall | `make check-status-reset`: passes; fails on an RTL copy with the old asynchronous clear |
| Either reset stops the core's plane FIFO pops and release FIFO pushes at once through `core_ready`, before the fabric side flushes its pointers, and `release_full` reads full for any count at or above the depth | `make check-reset-alone`: passes; fails on a copy with the release push ungated (`write_not_full`) and on one with the plane pops ungated (a bound checker that no pop meets a flush) |
| The hand-off models put clk_core's tree paths on the PLL pin whose leg is open | `make check-abstract` compares every model's clock tree paths with the netlist's within 4 ps: passes on route-8's models (38d0c6f's `handoff/`), fails on models with the paths on the closed leg's pin, the fault of release 1.1's models |
| The hand-off's early model moves its value at the smallest load onto the late model's footing, where the timer reads that load with the output net's wire and write_timing_model without | the stage's own guard (late arcs within 1 ps of write_timing_model's) stopped route-6's hand-off at 3.6 ps; on route-8's final database every model is written, the late arcs within 0.22 ps |
| The tree script creates the clock trunk's rule at single width on M4 to M7 (it had double width, which the kit forbids there), and the detailed route still takes any wider rule to single width | sign-off's drc: 19 markers of M6.W.3 on route-6; passes on route-8, whose tree was built at single width |
| The ECO writes its database before it extracts, and takes its input's parasitics from a SPEF, so the router's patch rectangles stay | sign-off's drc and lvs: the ninth pass's hold ECO database, written after an extraction, had no patch rectangle and failed both (28,919 markers of V1.M2.EN.2; 12 M2 pieces missing from the GDS); route-7's two ECO databases and route-8's final database pass both |
| The SRAM's typical view is scaled to SS (1.41) and FF (0.74) by the kit's own delay ratio, delays and setup and hold checks, and the flow and sign-off read the scaled view of each corner | `signoff run --early` on place-15, and route-6's whole run (sdc, constrained, exceptions, macros pass) |
| Synthesis keeps the kit flow's area script on purpose, without the delay target that it ignored | a synthesis with the target put back gave a byte-identical netlist |
| The threshold-voltage ECO applies its swaps to a copy of the routed database by `swapMaster`, and the final stage stops on an unwired signal net | the final stage fails on the ECO's first route-6 database, which had lost the wires of 3,086 nets (sign-off's lvs found them open) |

On the RTL of `main`, these ran and passed: the bench, gate-level
simulation, coverage (100% of lines and branches) and mutants (28 of 30
and 19 of 20; survivors 13, 27 and 90, with their reasons in the
verification table) in route-8's whole sign-off run (38d0c6f); the same
mutant counts in CI on a clean clone of 1e51fb3; the own checks of the RTL
(`check-status-reset`, `check-reset-alone`, `check-random-start`,
`check-rate-drift`, `check-throughput`: 100.00% sustained at full rate,
worst of 20 seeds, and 99.96% at reduced rate) on 1e51fb3; and on
route-8's final database `check-scan` (16 of 16 chains),
`check-scan-enable` and `check-abstract` (38d0c6f), and `make
power-corners` (72dac94).

Open, each in `signoff/pending` with its cause and attempts (closure record):

- Setup: -15.4 ps (10 endpoints, TNS -0.04 ns) in `full` at SS, from
  `gen_context[17].granted_one` into the dispatch scheduler's
  `next_bank1[6]`; `reduced` and `shift` met. Hold is met at every corner
  in every mode (worst +1.0 ps at FF).
- Signal slew: 5 pins over 320 ps at SS, 4 at TT and 29 at FF, worst
  334.1 ps at FF (`_090437_/A1`). Cause read: at FF every one is a load of
  two nets driven by a BUFx16f, the largest buffer of its kind (one of
  them with 107 loads), which the second ECO round's slew repair read
  under 320 ps at SS before its whole-block route; the worst pins at SS
  and TT are on the same nets (closure record, twelfth pass).
- Clock trees (`make check-clock` on the final database): clk_core meets
  (288.5 ps insertion, 67.1 ps skew at SS; 206.3 ps and 44.0 ps at FF);
  clk_fab misses skew, 83.9 ps at SS and 81.4 ps at FF against 80 ps
  (insertion 278.3 ps at SS). Read so far: 30 of its 5,328 registers,
  most of them plane 3's and plane 2's FIFO pointers and synchronizers,
  arrive at 194 to 197 ps at SS, and the clock mux's eight clk_fab
  registers at 278 ps, 4.6 ps after the next latest (closure record,
  twelfth pass); their leaf buffers are not read.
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
- `make check-clock`'s bad case shows nothing on route-8's final database,
  since the good tree already misses clk_fab's skew at FF.
- The hold ECO counts each buffer's least delay from the shortest step
  of the ninth pass's hold buffers and its setup cost from one point of
  the kit's Liberty tables (36 ps at SS), not from timing the new chain.
  Its lists are taken before the route, and each round routes the whole
  block again, which moves wires; route-8's second round mended what the
  first round's route left.
- The ECO sessions' own timing after the detailed route is not a true
  figure (route-8's second round read -8.1 ps of setup in its session,
  -15.4 ps in the final stage and sign-off); the figures in this README
  come from separate sessions and sign-off.
- Route-8's first ECO round was made by `eco.tcl` of commit f3ef5ee, and
  its stage key written again by hand for `eco.tcl` of 2886410, whose
  first round runs the same steps; the equivalence is argued from the
  script, not shown by a second run. That stage's log was overwritten by
  reruns stopped at their start; its figures are in the closure record.
- `eco.tcl`'s `REPAIR=keep` (route only the changed nets) stopped on
  route-8 with DRT-1231 three times; why the kept wires leave the named
  scan enable pins without an access point was not read, and the flow no
  longer runs it.
- The stage reports (`report.tcl`) time `shift` with `test_mode` held high,
  so they leave every register behind a clock gate unclocked in `shift`;
  the `shift` hold figures of the stage reports are therefore optimistic.
  The ECO lists, the scene repair and the port sessions free `test_mode`.
- `repair_design` in an ECO session timed the nets that it changed on
  wire-load estimates (EST-0027), so the ECO no longer runs it; whether
  its setup repair (`REPAIR=size`, `repair_timing`) does the same for the
  cells that it sizes is not read.

The design review table is in the Design review document under `doc/`, the
verification table at the end of the specification (`doc/interface.rst`),
and the Murphi models in the Protocol model check document.

## Targets

Route-8's rows come from the whole `signoff run --record` of its final
database (eco-2) on commit 38d0c6f (`runs/signoff.csv`,
`runs/route8_signoff.txt`) or from the own check that each names, on
that database. Release 1.1's rows come from the whole `signoff run
--record` of route-3 on commit d2c2f62 (release record, closure record).
Each other row names its run and commit. Route-7's figures are in the
closure record (tenth and eleventh passes).

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| egress throughput, full rate, sustained after the fill, worst of 20 seeds | at least 99% | 100.00% | `make check-throughput` | 1e51fb3 |
| egress throughput, full rate, start-up window of seed 1 | (figure only) | 99% | route-8 sign-off, bench `workload` | 38d0c6f |
| egress throughput, reduced rate | at least 99% | 99.96% | route-8 sign-off; `make check-throughput` | 38d0c6f, 1e51fb3 |
| first-beat latency | at most 9 cycles | 9 cycles | route-8 sign-off, bench `latency` | 38d0c6f |
| mutants caught | 26 of 30, 14 of 20 of control | 28 of 30, 19 of 20 | route-8 sign-off; CI, `make ci` on a clean clone | 38d0c6f, 1e51fb3 |
| coverage, lines and branches | 90% | 100%, 100% | route-8 sign-off | 38d0c6f |
| cells at synthesis | ceiling 100,000 | 79,629 (`check-cells`), 79,621 (sign-off) | `make check-cells`; route-8 sign-off | 1e51fb3, 38d0c6f |
| SLVT share, placed | at most 35% | 14.7% | `make check-slvt`, place-15 | 1e51fb3 |
| clk_core setup slack, full, SS, placed | +45 ps (closure target) | -3.0 ps (miss), 386 endpoints under +45 ps | place-15 | 1e51fb3 |
| setup slack, full, SS, route-8 | 0 ps | -15.4 ps (miss), 10 endpoints, TNS -0.04 ns | route-8 sign-off | 38d0c6f |
| setup slack, reduced and shift, route-8 | 0 ps | met | route-8 sign-off | 38d0c6f |
| hold slack, route-8 | 0 ps | met in every mode: +17.4 ps at SS, +6.9 ps at TT, +1.0 ps at FF | route-8 sign-off | 38d0c6f |
| clk_core insertion and skew, SS, route-8 | 350 ps, 80 ps | 288.5 ps, 67.1 ps; FF 206.3 ps, 44.0 ps | `make check-clock` | 38d0c6f |
| clk_fab insertion and skew, SS, route-8 | 350 ps, 80 ps | 278.3 ps, 83.9 ps (skew miss); FF 210.9 ps, 81.4 ps (skew miss) | `make check-clock` | 38d0c6f |
| port skew, route-8 | 44.4 ps clk_core, 55.6 ps clk_fab (full) | met (clocks, 21 of 21 items); egress registers within 14.2 ps of their mean at SS | route-8 sign-off; `make check-clock` | 38d0c6f |
| clock-pin slew, TT, route-8 | 60 ps | met (clocks, 21 of 21 items); 31.5 ps | route-8 sign-off; `make check-clock` | 38d0c6f |
| signal slew, route-8 | 320 ps | 5 pins at SS, 4 at TT, 29 at FF, worst 334.1 ps at FF (miss) | route-8 sign-off | 38d0c6f |
| static IR drop, route-8 | 3% per rail | met (ir, 2 of 2 items) | route-8 sign-off | 38d0c6f |
| power, TT, workload, route-8 | | 108.0 mW | route-8 sign-off | 38d0c6f |
| power, standard cells, workload, route-8 | | 37.4 mW at SS, 42.5 mW at TT | `make power-corners` with route-8 sign-off's activity | 72dac94 |
| outline | 4:3, at most 41,574.1 um2 | 235.44 x 176.58 um | route-8 sign-off (placement) | 38d0c6f |
| cell area, route-8 final database | | 13,518 um2 cell area (sign-off) | route-8 sign-off | 38d0c6f |
| scan shift, 16 chains, route-8 | every chain | 16 of 16 | `make check-scan` | 38d0c6f |
| LVS, routing, route-8 | clean | PASS | route-8 sign-off | 38d0c6f |
| DRC, route-8 | clean | PASS (no M6.W.3; route-6 had 19) | route-8 sign-off | 38d0c6f |
| timing models against the netlist, route-8 | 4 ps | every port group and clock tree path within 4 ps | `make check-abstract` | 38d0c6f |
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
| `make final` | the clock trees, resistance-aware global routing with design and setup repair in `full` at SS (`make grt-setup`), a fresh global route with hold repair in all six scenes (three modes at SS and FF, port paths left out, bounded at 2% of the instances), port and SRAM-input hold repair one corner and one mode a session, design repair on fresh routes after the hold buffers, a last fresh global route for the guides, detailed routing with every non-default rule at single width, the threshold-voltage ECO on the routed database, the two ECO rounds (`make eco-hold`, `make eco-hold2`), fill (stopping on any unwired signal net), the final database, netlist, parasitics and GDS |
| `make hold` | trial stage, outside the layout that `make final` builds and outside CI: hold repair in every mode at SS and FF on fresh global routes; it last ran as hold-3 on grt-3, with the stage script of commit e625502 |
| `make eco-vt` | threshold-voltage swaps on the failing setup paths of the routed database, chosen by the resizer and applied by `swapMaster` to a copy of the routed database, no cell moved, added or rewired and no wire lost; the ECO rounds take its result, and `make final ROUTED=5_2_route` the router's |
| `make eco-hold` | first ECO round on the threshold-voltage ECO's database: each endpoint's hold and setup slack listed in nine sessions (three corners, three modes, `test_mode` free in `shift`) on its SPEF, then one session with slew repair on the extracted wires at SS (each slow net's driver upsized, three rounds, a buffer beside any driver that is the largest of its kind and still over 320 ps), setup repair at SS by sizing alone, BUFx2 RVT chains in front of every endpoint under +4 ps of hold at any corner within its setup slack at SS, new and resized cells legalized and the whole block routed again (`ROUTE_THREADS`) |
| `make eco-hold2` | second ECO round on the first one's database: extracted in a session of its own, listed again, slew, setup and hold repaired and the whole block routed again as in the first round (`eco.tcl`'s `REPAIR=keep`, which routes only the changed nets and keeps every other wire, made route-7's second round with the flow of commit 8797e98, stopped on route-8 with DRT-1231, and is not run); `make final` takes its result, `make final ROUTED=5_4_hold` the first round's and `ROUTED=5_3_vt` the threshold-voltage ECO's |
| `make eco` | the scripted timing ECO on the routed database, one session a corner, outside the layout that `make final` builds and outside CI; `make final ROUTED=5_3_eco` takes its result. It last ran on route-2, with the flow of commit 0530cff, and stopped (closure record) |
| `make handoff` | hand-off views: abstract LEF, resolved constraints of each mode, late and early timing models of both functional modes at both corners and of shift at SS (one corner a session, `HANDOFF_JOBS` sessions side by side), netlist, SPEF and GDS, with checksums |
| `make handoff-views` | copies the small views (LEF, Liberty, SDC) into `handoff/` |
| `make check-abstract` | times a wrapper around the timing models against the netlist with its parasitics, per port group, compares every clock pin's clock tree paths with the netlist's clock latency, and runs three bad sets of models that must fail |
| `make power-corners` | block power at SS and TT on the final database, with the activity of sign-off's power check (run after `signoff run`) |
| `make signoff` | from a clean checkout, the flow to GDS, the hand-off views, every own check (`check-` targets), the whole `signoff run`, which runs even when an own check fails, and `power-corners` |
| `make picture-route` | picture of a routed database before fill, coloured by unit; `ROUTE_PICTURE` names the file and `ROUTE_PICTURE_STAGE` the database (route-7's router: `runs/route7_layout.png`; route-8's second ECO round, `ROUTE_PICTURE_STAGE=5_5_hold`: `runs/route8_layout.png`) |
| `make picture-clock` | pictures of both clock trees on the final database under `runs/`, a line from each driver to each load |
| `make model` | the two Murphi models of the cell protocol and the core pipeline |
| `make check-floorplan` | holds the placed or routed design (`CHECK_STAGE`) to the floorplan and scan targets, and fails on the overlapping macro and, on a routed database, the M8 signal wire of `tests/cases/` |
| `make check-fourstate` | four-state Icarus run of the synthesized netlist, no unknown control output after reset, and its bad case |
| `make check-scan` | shift through all 16 chains of the final netlist in Icarus, and a broken chain that must fail |
| `make check-scan-enable` | traces the SE pin of every chained flop back to `scan_en` through buffers alone, matches the shift-mode false hold paths to chained flops, and a netlist with one SE moved that must fail |
| `make check-rate-drift` | the `rate_drift` run at four seeds with pll_lo drifting against pll_hi and a synchronizer model that adds a random cycle near an edge, and a clock mux whose legs do not wait for each other that must fail |
| `make check-clock` | insertion delay and skew of clk_core and clk_fab in both functional modes at SS and FF, and a bad tree that must fail; on extracted wires, or with `CLOCK_PARASITICS=global_route` on a global route made as the global-route stage makes it |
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
| `handoff/` | the small hand-off views of route-8's final database (LEF, Liberty, SDC), written by `make handoff-views` |
| `runs/` | run table, run records, release record, layout picture and report excerpts |
