# Quilotoa-RAB

Quilotoa-RAB is the fabric cell reassembly buffer of one 200G egress port
group of a router line card. Four asynchronous fabric planes deliver 64-byte
cells out of order. The block steers each cell into one of eight 256x128
SRAM banks by its sequence number, keeps a 16-cell window for each of 32
reassembly contexts, and sends the in-order prefix of every context out of a
256-bit egress port at one beat a core cycle. It is one flat level in ASAP7,
closed at 1.125 GHz in full-rate, reduced-rate and scan-shift modes on one
database.

![Routed layout](runs/route_layout.png)

## Status

The design is **not signed off**. It has been taken through a first full
pass: synthesis, floorplan and power grid, placement with scan chains, clock
trees, global and detailed routing, fill and GDS, and a whole `signoff run`
on the routed database. Every miss of that run is listed in `signoff/pending`
with its figure and cause.

RTL freeze: the RTL of commit 351731c is frozen. After it, every RTL change
names the report, review finding or failing test that needs it. The outline
from 54% utilization is 235.44 um x 176.58 um (41,574.0 um2), stated in the
plan.

The figures below come from the RTL of commit 351731c with the flow of the
commit that adds `runs/signoff.csv` (run route-1, recorded in the routing
record). Bench figures are from
`signoff run --only lock,design,bench,mutants,coverage`; flow figures are from
the runs named in the table, whose records are under `runs/`.

What is open, each in `signoff/pending`:

- Setup misses by 548.5 ps in `full` mode at SS (the bank read mux into the
  egress registers, and 268 ps of clock skew from the gated branches), and
  hold by 239.7 ps: hold has not been repaired in this pass, and the timing
  ECO on the routed wires has not been run.
- Both clock trees miss 350 ps and 80 ps, and clock-pin slew and clk_fab port
  skew fail sign-off's `clocks` check.
- Slew on the test_mode net (held by case analysis, so never buffered) and two
  overloaded flops fail `electrical`.
- The crossings and the allowed constant outputs and unread inputs are not
  yet listed in the sign-off configuration (`crossings`, `structure`).
- The floorplan check stops on the routed database.

What passes in the whole run: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, placement, macros, grid, routing, power (94.7 mW),
ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals.

The design review table is in the Design review document under `doc/`, and
the Murphi models are described in the Protocol model check document there.

| target | limit | measured | source |
| --- | --- | --- | --- |
| egress throughput, full rate | at least 99% | 99.48% | bench `workload` |
| egress throughput, reduced rate | at least 99% | 100% | `make check-throughput` |
| first-beat latency | at most 9 cycles | 8 cycles | bench `latency` |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| clk_core setup slack, full, SS, placed | at least -44 ps (5%) | -34.0 ps | run place-5 |
| clk_core setup slack, reduced, SS, placed | at least -67 ps | +275.4 ps | run place-5 |
| clk_fab setup slack, SS, placed | at least -56 ps | +9.1 ps | run place-5 |
| cells (synthesis, without buffers and ties) | estimate 50,000 | 62,216 (124%) | `make check-cells`, run place-5 |
| utilization | 54% at floorplan | 53.7% set, 57.0% placed | `make check-floorplan`, run place-5 |
| outline | 4:3 | 235.44 x 176.58 um | `make check-floorplan`, run place-5 |
| constraints, taps (`signoff run --early`) | every mode clean | PASS | run place-5 |
| SLVT share | at most 35% | 17.4% | `make check-slvt`, run route-1 |
| scan shift, 16 chains | every chain | 16 of 16 | `make check-scan`, run route-1 |
| insertion delay, skew, clk_core at SS | 350 ps, 80 ps | 658.5 ps, 286.5 ps (miss) | `make check-clock`, run route-1 |
| insertion delay, skew, clk_fab at SS | 350 ps, 80 ps | 487.7 ps, 155.3 ps (miss) | `make check-clock`, run route-1 |
| setup slack, full, SS, routed | 0 ps | -548.5 ps (miss) | `signoff run`, run route-1 |
| setup slack, reduced, SS, routed | 0 ps | -117.1 ps (miss) | `signoff run`, run route-1 |
| hold slack, FF, routed | 0 ps | -196.3 ps (miss, -239.7 ps at SS) | `signoff run`, run route-1 |
| static IR drop | 3% per rail | PASS | `signoff run`, run route-1 |
| DRC, LVS, routing | clean | PASS | `signoff run`, run route-1 |
| outline at freeze | 41,574.0 um2 | 41,574 um2 | `signoff run` goals, run route-1 |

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
| `make eco` | the scripted timing ECO on the routed database; `make final ROUTED=5_3_eco` takes its result |
| `make handoff` | hand-off views: abstract LEF, timing models of both functional modes at both corners, netlist, SPEF, constraints and GDS |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the whole `signoff run` |
| `make model` | the two Murphi models of the cell protocol and the core pipeline |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and fails on the overlapping macro of `tests/cases/` |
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
