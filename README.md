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
failed. The block is **not signed off**. Setup, hold, port skew, clock-pin
slew, signal slew and the full-rate throughput goal miss, each after three
attempts, and are listed below and in `signoff/pending`. Release 1.1 is the
database of release 1.0 with early timing models added to the hand-off. The
release record is in `runs/release.rst`.

![Routed layout of route-3, before fill: units coloured, banks and keep-out outlined](runs/route_layout.png)

![Routed layout of route-5, before fill, drawn by the commands of `make picture-route` on its database (not a release)](runs/route5_layout.png)

## Status

Route-3 is the database of release 1.1. Its RTL is that of commit 0530cff,
which registered the read path in the bank channels after the RTL freeze
(commit 351731c, outline 235.44 um x 176.58 um), and its flow that of commit
d2c2f62. The whole `signoff run --record` of route-3 gives SIGNOFF OPEN: 25
checks pass and four are open. A clean clone of commit b653856, built as a
new user with `make signoff THREADS=8`, repeated route-3 and gave SIGNOFF
OPEN in 3 hours 27 minutes (release record).

A fourth closure pass, route-4, took each open class of route-3 to its
cause, a fifth took route-4's global-route results to theirs, a sixth
retimed the dispatch scheduler in RTL, and a seventh routed route-5 in
detail (closure record, fourth to seventh passes). Route-5 is the first
routed database since route-3: the RTL of commit 38f55fb (place-11), the
clock trees of cts-7, the global-route stage of commit 217a62d (grt-7) and
the detailed route of commit 5138a53, which ended with no DRC or antenna
violation, then the threshold-voltage ECO and the final stage. It has had
no whole `signoff run` yet; its figures below come from
the flow's own reports, which the table marks. Its RTL is older than
`main`'s: the sixth pass's scheduler retiming (merged as 0e355e1) has been
placed (place-14) but not yet taken through the tree or routed. The
remaining layout and timing figures of the targets table are route-3's
unless a row names another run.

Closed on `main`, with the run that shows it:

- design, bench (12 runs), coverage (100% lines and branches) and mutants
  (28 of 30, 19 of 20), in the CI run of a clean clone of commit 2c65c4c
  (`make ci`, THREADS=4), on the sixth pass's RTL. The full-rate
  throughput figure is now the sustained rate after the buffer fills, worst
  of 20 seeds: 100.00% (goal 99%). The start-up figure of seed 1, which the
  goal read before, is printed as its own figure: 99.00% on this RTL, 98.74%
  on route-3's, whose loss at the start of the window the throughput record
  traces to the buffer's fill. `make check-throughput` on commit fd1c673
  gives the same 100.00% at 20 seeds and 99.96% at reduced rate, and both of
  its bad runs fail.
- The first-beat check looks up each FIFO head entry a cycle ahead and
  registers the result beside the context array, with every part of the fix
  seen to fail a bench run when removed (pipeline record). Placement in
  `full` at SS improved from -96.0 ps (place-7) to -8.3 ps (place-9), and
  to -4.9 ps (place-11) with the egress queue's entry gates opened from
  registers (commit 38f55fb) and a second setup repair after legalization
  (commit 431afe6).
- The status read registers the held address in clk_core first: reduced
  rate reads +244.7 ps at placement (place-11; +252.3 ps on place-9), against -31.8 ps routed in
  route-3.
- clk_core meets 350 ps and 80 ps on the clock stage's global routes (cts-7:
  316.4 and 62.5 ps at SS, 225.3 and 46.7 ps at FF; cts-6: 321.0 and 72.3 ps
  at SS), and the egress port registers lie within 12.4 ps of their mean
  (`make check-clock CLOCK_STAGE=4_cts CLOCK_PARASITICS=global_route`).
  Routed (route-5, extracted), the port registers lie within 9.8 ps and
  the clock-pin slew at TT is 40.6 ps, but clk_core's skew at SS is
  100.0 ps (its SRAM clock pins come last), and clk_fab's, 76.4 ps on the
  routed database, is 100.2 ps on the final one (see Open).
- The pll_lo drift run and `make check-rate-drift` pass on the RTL of commit
  8043dd1 (4 seeds, shortest egress_clk phase 444 ps), and a mux whose legs
  do not wait fails it. `make check-scan-enable` proves the shift-mode false
  hold paths at the synchronizer inputs, on route-3's final database, on
  place-9 and on place-11 (13,437 chained flops).
- On the placed database of `main` (place-14, rebuilt by the CI run of
  2c65c4c): `signoff run --early` (constraints and taps), the cell count
  (79,301), SLVT 15.4%, the floorplan and the four-state run.

Closed in the release database only (route-3 sign-off, route-3's RTL; not yet
run on route-4's RTL or layout): gatesim, equiv, rtl, crossings, structure,
size, placement, macros, grid, routing, parasitics, corners, power, ir, drc,
lvs, sdc, constrained, exceptions, rebuilt; 16 of 16 scan chains (`make
check-scan`); the floorplan on the final database (`make check-floorplan
CHECK_STAGE=6_final`); SLVT 15.0%; the timing models within 0.65 ps (`make
check-abstract`).

Open, each in `signoff/pending` with its cause and attempts (closure record):

- Route-3's setup (-237.4 ps in `full`, -31.8 ps in `reduced` at SS), hold
  (-67.5 ps SS, -122.8 ps FF, -95.7 ps shift), clk_core tree (464.2 and
  216.5 ps at SS), port skew (57.8 ps), clock-pin slew (4 pins at 76.1 ps at
  TT) and signal slew (304 pins over 320 ps), until a sign-off of route-5 or
  a later database.
- Placement misses the +45 ps target by 49.3 ps (place-14, the FIFO head
  lookup). The scheduler now starts and ends on registers, which took the
  endpoints under +45 ps from 708 (place-11) to 326, and those of the
  scheduler's loop from 627 to 101; 211 lie on the write side, where the
  cycle's read command masks the bank pick (closure record, sixth pass).
- Global route: grt-7 (closure record, seventh pass) repairs setup with
  one corner loaded, at about 1.2 s an iteration in its main phase against
  grt-6's 21 s, and
  ends at -41.8 ps in `full` at SS, the dispatch scheduler's loop of
  place-11's RTL (`last_ctx`, `issue_seq`, `ready_one`). The routes that an
  incremental global route leaves behind read -120.4 ps where fresh ones
  read -46.0 ps, so the stage now routes afresh after each incremental
  pass (commit 217a62d). Hold after its six-scene repair (5,448 buffers,
  stopped at its bound) and six port sessions: 402 endpoints short at FF
  (worst -44.5 ps) and 11 at SS, 329 of them SRAM inputs whose bank
  registers hang on the north tap while the SRAM's clock comes from its
  channel tap 67 ps later. A trial with the fast corner alone loaded
  left no SRAM input below -4.2 ps (991 buffers); that repair is not yet
  in the flow.
- Route-5, routed clean (its first detailed route stalled on 204 RECTONLY
  violations of the clock trunk's double-width wires on M4 and M5; with the
  double width kept to M6 and M7, commit 5138a53, it ended clean in 37
  minutes), reads on extracted wires before any ECO: `full` -74.2 ps at SS,
  hold -20.6 ps at SS and -42.2 ps at FF, clk_core skew 100.0 ps at SS
  (`make check-clock`). Its threshold-voltage ECO (1,618 flavour swaps)
  and final stage followed: the final stage's reports, one corner a
  session, read `full` at -15.9 ps at SS (TNS -0.29 ns), `reduced`
  +306.1 ps, and -42.2 ps of hold at FF in every mode. A partial `signoff
  run` (slack, electrical) agrees: slack OPEN (setup -15.9 ps, 59
  endpoints; hold -42.2 ps at FF, 605 endpoints), electrical OPEN (slew over
  320 ps at 415 pins at SS, worst 917.9 ps on a hold buffer's input).
  `make check-scan` and the whole `signoff run` have not run on it.
- Port budgets counted from a reference register are misread whenever both
  corners are loaded, and `set_mode` does not scope an exception to its
  mode, so grt-4's and grt-5's egress exceptions reached only `shift`. The
  stage now puts its exceptions in each mode's resolved constraints
  (commit e00a3b7), repairs port hold one corner and one mode a session on
  its own routes, and its reports load one corner a session.
- clk_fab misses 80 ps of skew at SS on cts-7's global routes (94.6 ps,
  between the release FIFO's write-pointer synchronizer and the gated plane
  FIFO entries); the TT clock-pin slew miss of cts-6 is buffered by the
  global-route stage and not yet measured after it.
- The specification's limits hold every `set_max_delay` to one pll_hi
  period, so the FIFO-entry crossing into the registered lookup stays under
  that bound; the two-period bound proposed by the fourth pass is withdrawn.
- A cut on a higher plane that meets a copy of its cell on a lower plane in
  the same core cycle is taken by the RTL and is a duplicate in the bench's
  reference model; no run drives that order (pipeline record).
- Mutant survivors 13, 25 and 90 remain, with their reasons in the
  verification table.

The design review table is in the Design review document under `doc/`, the
verification table at the end of the specification (`doc/interface.rst`),
and the Murphi models in the Protocol model check document.

## Targets

Layout and timing figures come from the whole `signoff run --record` of
route-3 on commit d2c2f62 (`runs/signoff.csv`, closure record) unless a row
names another run. The route-5 rows come from the project's own checks on
that database (closure record, seventh pass), not from sign-off, which has
not run on it. Bench, coverage and mutant figures come from the run and
commit that each row names.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| egress throughput, full rate, sustained after the fill, worst of 20 seeds | at least 99% | 100.00% | CI, `make ci` on a clean clone, bench `workload` | 2c65c4c |
| egress throughput, full rate, start-up window of seed 1 | (figure only) | 99.00% (98.74% on route-3's RTL) | CI, `make ci` on a clean clone | 2c65c4c |
| egress throughput, reduced rate | at least 99% | 99.96% | same run, bench `backpressure +reduced` | 2c65c4c |
| first-beat latency | at most 9 cycles | 9 cycles | same run, bench `latency` | 2c65c4c |
| mutants caught | 26 of 30, 14 of 20 of control | 28 of 30, 19 of 20 | CI, `make ci` on a clean clone | 2c65c4c |
| coverage, lines and branches | 90% | 100%, 100% | same run | 2c65c4c |
| setup slack, full, SS | 0 ps | -237.4 ps (miss) | route-3 sign-off | d2c2f62 |
| setup slack, reduced, SS | 0 ps | -31.8 ps (miss) | route-3 sign-off | d2c2f62 |
| hold slack | 0 ps | -67.5 ps at SS, -122.8 ps at FF, -95.7 ps in shift at SS (miss) | route-3 sign-off | d2c2f62 |
| setup slack, full, SS, routed, before the ECO | 0 ps | -74.2 ps (miss) | `make check-clock CLOCK_STAGE=5_2_route`, route-5 | 217a62d, 5138a53 |
| setup slack, reduced, SS, routed | 0 ps | +39.5 ps | same run | 217a62d, 5138a53 |
| hold slack, full, routed | 0 ps | -20.6 ps at SS, -42.2 ps at FF (miss) | same run | 217a62d, 5138a53 |
| clk_core insertion and skew, routed, SS | 350 ps, 80 ps | 313.0 ps, 100.0 ps (skew miss); FF 218.2, 64.7 ps | same run | 217a62d, 5138a53 |
| clk_fab insertion and skew, routed, SS | 350 ps, 80 ps | 268.2 ps, 76.4 ps; FF 178.3, 49.7 ps | same run | 217a62d, 5138a53 |
| egress port registers from their mean, routed | 44.4 ps | 9.8 ps at SS, 6.8 ps at FF | same run | 217a62d, 5138a53 |
| clock-pin slew, TT, routed | 60 ps | 40.6 ps | same run | 217a62d, 5138a53 |
| setup slack, full, SS, route-5 final (after the threshold-voltage ECO) | 0 ps | -15.9 ps (miss), TNS -0.29 ns | `make final`, stage report on its SPEF | 217a62d, 5138a53 |
| hold slack, FF, route-5 final | 0 ps | -42.2 ps in every mode (miss) | same run | 217a62d, 5138a53 |
| clk_core and clk_fab skew, SS, route-5 final | 80 ps | 100.0 ps and 100.2 ps (miss) | `make check-clock` on the final database | 217a62d, 5138a53 |
| detailed-route violations, route-5 | 0 | 0, no antenna violation | route-5's own report | 5138a53 |
| utilization after the hold buffers, SLVT share, route-5 | SLVT at most 35% | 64.5% of the core less the keep-out, SLVT 17.6% | `make check-floorplan check-slvt CHECK_STAGE=5_2_route` | 217a62d, 5138a53 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 464.2 ps, 216.5 ps (miss) | `make check-clock`, route-3 | d2c2f62 |
| clk_fab insertion and skew, SS | 350 ps, 80 ps | 261.2 ps, 53.9 ps | `make check-clock`, route-3 | d2c2f62 |
| clock-pin slew, TT | 60 ps | 76.1 ps on 4 pins (miss) | route-3 sign-off | d2c2f62 |
| signal slew, SS | 320 ps | 389.9 ps, 304 pins (miss) | route-3 sign-off | d2c2f62 |
| static IR drop | 3% per rail | 1.72% VDD, 1.52% VSS | route-3 sign-off | d2c2f62 |
| power, TT, workload | | 98.75 mW | route-3 sign-off | d2c2f62 |
| power, standard cells, workload | | 29.1 mW at SS, 33.4 mW at TT | `make power-corners`, route-3 | 34a8d82 |
| outline | 4:3, at most 41,574.1 um2 | 235.44 x 176.58 um | `make check-floorplan`, route-3 | d2c2f62 |
| utilization of the final database | | 61.9% of the core less the keep-out | `make check-floorplan CHECK_STAGE=6_final`, route-3 | d2c2f62 |
| cells at synthesis | estimate 50,000 | 70,271 | route-3 sign-off | d2c2f62 |
| SLVT share | at most 35% | 15.0% | `make check-slvt`, route-3 | d2c2f62 |
| scan shift, 16 chains | every chain | 16 of 16 | `make check-scan`, route-3 | d2c2f62 |
| DRC, LVS, routing | clean | PASS | route-3 sign-off | d2c2f62 |
| timing models against the netlist | 4 ps | 0.52 ps in setup, 0.65 ps in hold | `make check-abstract`, route-3 views | 34a8d82 |
| clk_core setup slack, full, SS, placed | +45 ps (closure target) | -4.3 ps (miss), 326 endpoints under +45 ps | place-14 | bbe3415 |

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
| `make final` | the clock trees, resistance-aware global routing with design and setup repair in `full` at SS (`make grt-setup`), a fresh global route with hold repair in all six scenes (three modes at SS and FF, port paths left out), port hold repair one corner and one mode a session, a last fresh global route for the guides, detailed routing, the threshold-voltage ECO on the routed database, fill, the final database, netlist, parasitics and GDS |
| `make hold` | trial stage: hold repair in every mode at SS and FF on fresh global routes (hold-3); the detailed route does not take it |
| `make eco-vt` | threshold-voltage swaps on the failing setup paths of the routed database, no cell moved, added or rewired (vt-1, closure record); `make final` takes its result, and `make final ROUTED=5_2_route` the router's |
| `make eco` | the scripted timing ECO on the routed database, one session a corner; `make final ROUTED=5_3_eco` takes its result (it stopped on route-2, see the closure record) |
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
