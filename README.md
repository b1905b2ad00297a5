# Quilotoa-RAB

Quilotoa-RAB is the fabric cell reassembly buffer of one 200G egress port
group of a router line card. Four asynchronous fabric planes deliver 64-byte
cells out of order. The block steers each cell into one of eight 256x128
SRAM banks by its sequence number, keeps a 16-cell window for each of 32
reassembly contexts, and sends the in-order prefix of every context out of a
256-bit egress port at one beat a core cycle. It is one flat level in ASAP7,
closed at 1.125 GHz in full-rate, reduced-rate and scan-shift modes on one
database.

![Routed layout of route-2, before fill: units coloured, banks and keep-out outlined](runs/route_layout.png)

## Status

The design is **not signed off**. It has been taken through two full passes
to GDS. The second (run route-2) has the registered read path and a first
pass of the closure work: clock gates cloned beside their registers, repair
of design, setup and hold on the global routes at SS, and test_mode buffered
with scan_en. The whole `signoff run --record` of route-2 gives the verdict
below, and every miss is listed in `signoff/pending` with its figure and
cause.

RTL freeze: the RTL of commit 351731c was frozen, with the outline of
235.44 um x 176.58 um (41,574.0 um2), which is now a goal of the
specification's limits. One change came after it: the read path gained a
register in each bank channel (commit 0530cff), for route-1's 548.5 ps setup
miss, after a review of the change recorded as rows T1 to T3 of the design
review. The outline stayed frozen.

The figures below come from the RTL and flow of commit 0530cff with the bench
of commit ecc1acd (run route-2, recorded in the closure record), except
where a row names route-1. Bench figures are from
`signoff run --only lock,design,bench,mutants,coverage`.

Whole `signoff run --record` on route-2: SIGNOFF FAIL, 24 checks pass
(lock, design, bench, coverage, mutants, gatesim, size, structure, crossings,
equiv, rtl, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions). Open, each in `signoff/pending`:

- Setup misses by 216.3 ps in `full` mode at SS (the window check and the
  enables of the cloned clock gates) and by 46.2 ps in `reduced`; hold by
  131.0 ps. The cause is the clk_core tree's 214.6 ps spread: the cloned
  gates are reached about 270 ps before the registers that drive their
  enables. The scripted ECO stopped on its first try (closure record).
- Both clock trees miss 350 ps and 80 ps (`make check-clock`), clk_core port
  skew and clock-pin slew at TT fail `clocks`, and the PLL inputs drive the
  clock mux's registers without a tree.
- 219 pins miss slew at SS, worst on the asynchronous reset net of the clock
  mux's synchronizers (`electrical`).
- The full-rate throughput of the bench's seed-1 workload is 98.74% against
  99% once power-on uses the specified 16 ns reset (`goals`). Seeds 1 to 20
  average 99.12%.
- `make check-abstract` fails on output hold of the timing models (up to
  237 ps, one table per output arc) on the views of route-1; the views of
  route-2 were not written, so `handoff/` is not committed and sign-off's
  `rebuilt` has nothing to compare.

The design review table is in the Design review document under `doc/`, and
the Murphi models are described in the Protocol model check document there.

| target | limit | measured | source |
| --- | --- | --- | --- |
| egress throughput, full rate | at least 99% | 98.74% (miss, seed 1; seeds 1 to 20 average 99.12%) | bench `workload` |
| egress throughput, reduced rate | at least 99% | 100% | bench, `make check-throughput` |
| first-beat latency | at most 9 cycles | 9 cycles | bench `latency` |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| clk_core setup slack, full, SS, placed | at least -44 ps (5%) | -96.0 ps (miss) | run place-6 |
| cells (synthesis, with buffers and ties) | estimate 50,000 | 70,279 | run place-6 |
| utilization | 54% at floorplan | 54.9% of the frozen outline, 57% after global-route repair | runs place-6, grt-2 |
| outline | 4:3, at most 41,574.1 um2 | 235.44 x 176.58 um | `make check-floorplan` |
| SLVT share | at most 35% | 13.4% | `make check-slvt`, run route-2 |
| scan shift, 16 chains | every chain | 16 of 16 | `make check-scan`, run route-2 |
| floorplan check on the final database | every item | PASS, 61.8% utilization | `make check-floorplan CHECK_STAGE=6_final`, run route-2 |
| insertion delay, skew, clk_core at SS | 350 ps, 80 ps | 488.0 ps, 214.6 ps (miss) | `make check-clock`, run route-2 |
| insertion delay, skew, clk_fab at SS | 350 ps, 80 ps | 354.8 ps, 114.6 ps (miss) | `make check-clock`, run route-2 |
| setup slack, full, SS, routed | 0 ps | -216.3 ps (miss) | `signoff run`, run route-2 |
| setup slack, reduced, SS, routed | 0 ps | -46.2 ps (miss) | `signoff run`, run route-2 |
| hold slack, routed | 0 ps | -131.0 ps at SS (shift), -92.8 ps at FF (miss) | `signoff run`, run route-2 |
| static IR drop | 3% per rail | 1.17% VDD, 1.28% VSS | `signoff run`, run route-2 |
| power, TT, workload | | 94.59 mW | `signoff run`, run route-2 |
| crossings, structure | listed | PASS | `signoff run`, run route-2 |
| DRC, LVS, routing | clean | PASS | `signoff run`, run route-2 |
| timing models against the netlist | 4 ps | 237 ps output hold (miss) | `make check-abstract`, views of route-1 |

## Using the repository
## Using the repository

You need the tools of the project's machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the installed sign-off command
`signoff`, which judges every result. `make model` also needs Debian's
`rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the cell-count, SLVT, floorplan and four-state checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and power grid, placement with scan chains and setup repair, reports of every mode |
| `make final` | the clock trees, global and detailed routing, fill, the final database, netlist, parasitics and GDS |
| `make eco` | the scripted timing ECO on the routed database, one session a corner; `make final ROUTED=5_3_eco` takes its result |
| `make handoff` | hand-off views: abstract LEF, resolved constraints of each mode, timing models of both functional modes at both corners and of shift at SS, netlist, SPEF and GDS, with checksums |
| `make handoff-views` | copies the small views (LEF, Liberty, SDC) into `handoff/` |
| `make check-abstract` | times a wrapper around the timing models against the netlist with its parasitics, per port group, and a bad model that must fail |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the whole `signoff run` |
| `make model` | the two Murphi models of the cell protocol and the core pipeline |
| `make check-floorplan` | holds the placed or routed design (`CHECK_STAGE`) to the floorplan and scan targets, and fails on the overlapping macro and, on a routed database, the M8 signal wire of `tests/cases/` |
| `make check-fourstate` | four-state Icarus run of the synthesized netlist, no unknown control output after reset, and its bad case |
| `make check-scan` | shift through all 16 chains of the final netlist in Icarus, and a broken chain that must fail |
| `make check-clock` | insertion delay and skew of clk_core and clk_fab in both functional modes at SS and FF, and a bad tree that must fail |
| `make check-throughput` | egress throughput at reduced rate, and a run at half the egress ready duty that must fail |
| `make check-sources` | the committed bump feed points against those of the power grid script |

Build results go to `build/`, which is not committed.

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
| `runs/` | run table, run records, layout picture and report excerpts |
