Routing, first pass
===================

grt-1 and route-1 took the clock-tree database of cts-2 through scan-enable
buffering, global routing, antenna checks and detailed routing, with no timing
repair after the clock stage. The aim of this pass is a routed database and a
whole sign-off run, however far from closure, so that later fixes are judged
on routed wires.

Scan enable
-----------

The first global route warned of an unbuffered net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 11940 terminals.

Every mode holds scan_en by case analysis, so no repair had seen its loads.
The global-route stage now frees it for one ``repair_design``, which put
1,144 buffers on it, and holds it again.

Congestion
----------

The first global route, with M2 derated by half and the others by a quarter,
was still removing overflow after 20 of 50 extra iterations (25 minutes) and
was stopped. With the platform's derating of a quarter on every layer, grt-1
ended without overflow after 16 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              673416        319788           47.49%             0 /  0 /  0
   M3              923450        422510           45.75%             0 /  0 /  0
   M4              712070        289642           40.68%             0 /  0 /  0
   M5              793368        228001           28.74%             0 /  0 /  0
   M6              619178        213524           34.49%             0 /  0 /  0
   M7              623750         57202            9.17%             0 /  0 /  0
   Total          4345232       1530667           35.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1060800 um

The congestion map is ``reports/5_1_congestion.rpt`` of the build; the
map of the overflowing first attempt was not written, because that run was
stopped.

Timing on the global routes
---------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup slack at SS (ps)
   * - full
     - clk_core
     - -564.3
   * - full
     - clk_fab
     - -26.5
   * - reduced
     - clk_core
     - -132.9
   * - shift
     - scan_clk
     - +2395.1

Worst hold slack at FF is -244 ps; hold has not been repaired in this pass.
TNS in full mode is -299,660 ps.

The worst paths are the bank read path into the egress registers (finding
R11):

.. code-block:: text

          732.26  732.26   clock network delay (propagated)
     2    75.09  807.35 v u_core.u_dispatch.data_bank0[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     8   217.09 1024.44 ^ _066826_/Y (INVx1_ASAP7_75t_R)
    30   178.20 1202.64 ^ place15605/Y (BUFx3_ASAP7_75t_L)
     1   102.43 1305.07 ^ _067020_/Y (AO22x1_ASAP7_75t_R)
     1   110.10 1415.18 ^ _067021_/Y (AO221x1_ASAP7_75t_SL)
     1   191.39 1606.57 ^ _067022_/Y (AO221x1_ASAP7_75t_SL)
     1   138.08 1744.66 ^ _067023_/Y (AO221x1_ASAP7_75t_SL)
     4    56.29 1800.94 ^ place11543/Y (BUFx5_ASAP7_75t_L)
     1   125.31 1926.25 ^ _067029_/Y (OA22x2_ASAP7_75t_R)
          463.94 1352.84   clock network delay (propagated)
                -564.30   slack (VIOLATED)

Two causes add up. The select flop of the read mux sits behind a gated branch
and is clocked 268 ps after the egress register, and the select and the AND-OR
stages drive wires across the bank row with small cells, 100 to 220 ps a
stage on the global routes, where the placement estimate had them at a third
of that. The repairs at placement and after the tree sized for the placement
estimate only.

Detailed route and sign-off
---------------------------

route-1 routed in 26 minutes on 12 threads with no violation left
(``reports/5_2_route_drc.rpt`` empty), peak 17 GB. Fill, the final database,
netlist, SPEF and GDS followed. The whole ``signoff run --record`` on it
(24 minutes with 12 jobs) gave SIGNOFF FAIL: 23 checks passed (among them
bench, coverage, mutants, gatesim, equiv, rtl, drc, lvs, routing, grid, ir,
power, sdc, constrained, exceptions, goals), and five failed, each listed in
``signoff/pending``:

.. code-block:: text

   FAIL  structure    12 constant outputs, 30 unread inputs not listed under [[allow]]
   FAIL  crossings    4814 crossings with no [[crossing]] entry
   FAIL  electrical   slew/full/SS: 948 pins over; worst ...u_entry_gate.u_icg/SE 2.524 ns
   FAIL  slack        setup/full/SS: -0.5485 ns; hold/full/SS: -0.23972 ns
   FAIL  clocks       port_skew/full/SS/clk_fab: 0.10074 ns; slew/full/TT: 238.77 ps
   figures: power_mw=94.714 wire_length_um=8.9232e+05 cell_area_um2=10840 die_area_um2=41574

The project's own checks on route-1: ``make check-scan`` passes (16 of 16
chains shift, and the broken-chain case fails), ``make check-slvt`` reads
17.4%, ``make check-clock`` misses (clk_core 658.5 ps and 286.5 ps, clk_fab
487.7 ps and 155.3 ps at SS), and ``make check-floorplan`` stops on a fault
of its own script on the routed database.

What comes next
---------------

- Buffer test_mode as scan_en is, list the crossings and the allowed
  constant outputs and unread inputs with their reasons.
- Repair slew, setup and hold on the global routes before detailed routing
  (the stage had it before this pass and took it out to save time), and the
  timing ECO on the routed wires.
- A clock tree whose gated branches end with the free ones (see the clock
  tree record); the skew costs the read path 268 ps by itself.
- The read mux as the plan draws it: registered in the channels, with the
  AND-OR tree east over the banks on M5 to M7 and repeaters in the channels.
