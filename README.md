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
Clock tree, routing, GDS and the whole sign-off run are open. Every miss is
listed in `signoff/pending` and `tb/pending`.

| target | limit | measured | source |
| --- | --- | --- | --- |
| egress throughput, full rate | at least 99% | 97.96% (miss) | bench `workload`, RESULTS_COMMIT |
| first-beat latency | at most 9 cycles | 8 cycles | bench `latency`, RESULTS_COMMIT |
| clk_core setup slack, full, SS, placed | at least -44 ps (5%) | PLACE_FULL | runs/ place record |
| clk_core setup slack, reduced, SS, placed | at least -67 ps | PLACE_REDUCED | runs/ place record |
| clk_fab setup slack, SS, placed | at least -56 ps | PLACE_FAB | runs/ place record |
| cells (synthesis, without buffers and ties) | estimate 50,000 | CELLS | `make check-cells` |
| SLVT share | at most 35% | SLVT | `make check-slvt` |
| utilization at floorplan | 54% | 53.6% | floorplan log |
| outline | 4:3 | 235.44 x 176.58 um | floorplan log |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through placement, the cell-count, SLVT and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and power grid, placement with scan chains, reports of every mode |
| `make model` | the two Murphi models of the cell protocol and the core pipeline |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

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
