# Quilotoa-RAB

Quilotoa-RAB is the fabric cell reassembly buffer of one 200G egress port
group of a router line card. Four asynchronous fabric planes deliver 64-byte
cells out of order. The block steers each cell into one of eight 256x128
SRAM banks by its sequence number, keeps a 16-cell window for each of 32
reassembly contexts, and sends the in-order prefix of every context out of a
256-bit egress port at one beat a core cycle. It is one flat level in ASAP7,
closed at 1.125 GHz in full-rate, reduced-rate and scan-shift modes on one
database.

![Placed layout](runs/place_layout.png)

## Status

The design is **not signed off**. It is at the trial-netlist stage: the RTL,
testbench, models, constraints and the flow through placement are in place.
Clock tree, routing, GDS and the whole sign-off run are open. Every miss of
a run that has been made is listed in `signoff/pending`.

Run place-2 is the placement of commit 56ce609's RTL with commit 4bbdadc's
flow, recorded under `runs/`. The bench figures come from `signoff run
signoff/quilotoa_rab.toml --only lock,design,bench,mutants` on 56ce609.

What is open:

- Placed timing in `full` mode misses its 5% bound by about 100 ps. The X1
  first-beat check and the scheduler are the long paths (see the trial
  placement record).
- Throughput reads 97.96% against 99%. Under load the planes deliver only a
  little more than egress takes, because writes wait on banks that dispatch
  reads, so some dispatches are lone cells.
- The benches catch 25 of 30 drawn mutants, one short of the bar. The
  survivors sit in the frontier step terms, which change only the
  frontier's speed.
- Clock tree, routing, the power-grid and IR-drop checks, GDS, gate-level
  simulation, equivalence, crossings and coverage have not been run.

The design review table, with the second review's cases, is in the Design
review document under `doc/`, and the Murphi models are described in the
Protocol model check document there.

| target | limit | measured | source |
| --- | --- | --- | --- |
| egress throughput, full rate | at least 99% | 97.96% (miss) | bench `workload` at 56ce609 |
| first-beat latency | at most 9 cycles | 8 cycles | bench `latency` at 56ce609 |
| clk_core setup slack, full, SS, placed | at least -44 ps (5%) | -147.8 ps (miss) | run place-2 |
| clk_core setup slack, reduced, SS, placed | at least -67 ps | +259.8 ps | run place-2 |
| clk_fab setup slack, SS, placed | at least -56 ps | +11.8 ps | run place-2 |
| cells (synthesis, without buffers and ties) | estimate 50,000 | 61,335 (123%) | `make check-cells`, run place-2 |
| SLVT share | at most 35% | 15.5% | `make check-slvt`, run place-2 |
| utilization | 54% at floorplan | 54.0% set, 57.3% placed | `make check-floorplan`, run place-2 |
| outline | 4:3 | 234.36 x 175.77 um | `make check-floorplan`, run place-2 |
| constraints, taps (`signoff run --early`) | every mode clean | PASS (sdc, constrained, exceptions, placement) | run place-2 |
| insertion delay, skew | 350 ps, 80 ps | not run (no clock tree yet) | |
| static IR drop | 3% per rail | not run (no routed database yet) | |
| setup and hold, every mode, SS and FF, routed | 0 ps | not run | |

## Using the repository

You need the tools of the project's machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the installed sign-off command
`signoff`, which judges every result. `make model` also needs Debian's
`rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through placement, the cell-count, SLVT, floorplan and four-state checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and power grid, placement with scan chains, reports of every mode |
| `make model` | the two Murphi models of the cell protocol and the core pipeline |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and fails on the overlapping macro of `tests/cases/` |
| `make check-fourstate` | four-state Icarus run of the synthesized netlist, no unknown control output after reset, and its bad case |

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
