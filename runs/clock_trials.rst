Clock tree trials on place-5
============================

The clock trees of route-1 missed both targets on the routed database
(clk_core 658.5 ps insertion and 286.5 ps skew, clk_fab 487.7 ps and
155.3 ps at SS). These trials rebuilt the trees on the placed database of
place-5, the one that route-1 started from, to find a tree that leaves room
for routing.

Method
------

Each trial built the trees alone in a scratch session (three threads, no
timing repair) and wrote a database. A second script then loaded that
database one corner at a time, read the ``full`` SDC with propagated clocks,
estimated parasitics from placement with clock wires as M5, and reported the
rising-edge arrival at every register clock pin and SRAM clock pin. The
figures count from the clock mux output (``u_clock_mux.u_or/Y``) for clk_core
and from the port for clk_fab, as the project's clock check does. Spread is
the latest less the earliest register arrival. The scratch scripts are not
part of the flow.

The measurement was first checked against route-1 itself. On its final
database with its own parasitics it read 658.5 ps and 286.5 ps for clk_core
and 487.7 ps and 155.3 ps for clk_fab, the figures of the clock check. The
placement estimate of the same tree read far less:

.. list-table::
   :header-rows: 1

   * - route-1 tree at SS
     - clk_core insertion (ps)
     - clk_core spread (ps)
     - clk_fab insertion (ps)
     - clk_fab spread (ps)
   * - placement estimate, clock wires as M5
     - 470.1
     - 150.4
     - 430.6
     - 98.5
   * - placement estimate, clock wires as M3
     - 511.7
     - 169.6
     - 476.1
     - 140.6
   * - extracted routes
     - 658.5
     - 286.5
     - 487.7
     - 155.3

Half of route-1's clock wire lies on M2 and M3 (about 21,600 of 41,100 um),
although the flow asks for M4 to M7 on clocks. So the estimate misses the
routed tree by 40% at the insertion and by nearly a factor of two at the
spread, whichever layer it assumes.

Trials
------

All figures are at SS, estimated from placement with clock wires as M5
unless stated. Buffers count the loaded buffers of each tree, without the
tree builder's dummy loads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core insertion / spread (ps)
     - latest SRAM clock (ps)
     - clk_fab insertion / spread (ps)
     - buffers core / fab
   * - t1
     - tree of route-1 (ICGx4 gates, BUFx24 after the scan mux, SRAMs hung on leaves), no repair
     - 508.0 / 149.3
     - 552.8
     - 430.7 / 98.6
     - 1001 / 866
   * - t2
     - t1 with each gate cloned per cluster of at most 32 registers within 25 um (262 gates on clk_core and 339 on clk_fab after cloning)
     - 472.5 / 120.6
     - 436.4
     - 438.2 / 113.7
     - 1355 / 1246
   * - t3
     - t2 with SLVT scan muxes and only the root nets listed to the tree builder, so that clones drive their registers directly
     - 467.9 / 107.4
     - 449.7
     - 414.2 / 112.8
     - 574 / 203
   * - t4
     - t3 with register clusters of 30 within 60 um and clone clusters of 8 within 60 um
     - 475.1 / 139.6
     - 432.8
     - 350.8 / 54.3
     - 190 / 85
   * - t5
     - t2 with fixed BUFx24 root buffers at both scan muxes and one tap buffer per region (north, south, east strip, each channel) of at most 800 sinks
     - 514.2 / 169.6
     - 396.4
     - 460.7 / 36.1
     - 1393 / 1255
   * - t6
     - t5 with clone clusters of 16 within 20 um
     - 517.2 / 170.0
     - 400.9
     - 467.6 / 35.3
     - 1561 / 1572
   * - t7
     - t4 with fixed BUFx24 root buffers at both scan muxes
     - 452.8 / 138.9
     - 410.6
     - 353.1 / 52.2
     - 190 / 86
   * - t8
     - t7 with the SRAM clock pins left on the tree as sinks
     - 453.0 / 134.6
     - 383.7
     - 353.1 / 52.2
     - 191 / 86
   * - t9
     - t8 built and measured with clock wires as M3
     - 489.7 / 155.8
     - 422.1
     - 376.1 / 67.0
     - 191 / 86

At FF, t8 reads 285.2 ps and 98.6 ps for clk_core and 215.8 ps and 42.9 ps
for clk_fab.

What the paths show
-------------------

Cloning the gates did what it was meant to do. In t1 the latest register sat
behind a bank data gate whose 128 registers spread over 86 um, through two
levels of the gate's own subtree. In t3 and later every clone drives at most
32 registers within 25 um, the gated registers end at 318 to 426 ps, and the
gated branches are no longer the latest.

The latest clk_core sink of t8 is a free register in channel 1, on the
register tree:

.. code-block:: text

      86.7  BUFx24_ASAP7_75t_L   (61.4,55.2)   fanout  2 span 65x40  u_clock_core_root
     177.6  BUFx12_ASAP7_75t_L   (117.4,76.3)  fanout  2 span 48x31  clkbuf_0_u_clock_core_root_regs
     216.3  BUFx12_ASAP7_75t_L   (165.9,76.0)  fanout  2 span 9x13   clkbuf_1_1_0_u_clock_core_root_regs
     248.5  BUFx12_ASAP7_75t_L   (173.4,89.0)  fanout  2 span 32x26  clkbuf_2_3_0_u_clock_core_root_regs
     287.0  BUFx12_ASAP7_75t_L   (165.9,114.6) fanout  2 span 3x38   clkbuf_3_6_0_u_clock_core_root_regs
     322.4  BUFx12_ASAP7_75t_L   (165.9,111.4) fanout  4 span 45x28  clkbuf_4_12__f_u_clock_core_root_regs
     372.7  BUFx16f_ASAP7_75t_SL (126.2,97.9)  fanout  3 span 107x11 wire18138
     444.9  BUFx8_ASAP7_75t_L    (78.9,87.3)   fanout 18 span 46x8   clkbuf_leaf_7_u_clock_core_root_regs

The tree builder lays an H-tree over the bounding box of all registers and
moves each branch point off the banks into the nearest channel. The branch
then runs east to channel 3 and comes back west across two banks to channel 1,
about 250 um of wire for a register 40 um from the first level. The earliest
sink is a clone in channel 1 reached in four stages (318 ps). The spread that
is left comes from this shape of the register tree, not from the gates.

The regional taps of t5 gave clk_fab a spread of 36 ps, but the tree builder
balanced the north taps to the 82 AHB registers in the south by three delay
buffers in front of each, which cost about 100 ps of insertion. On clk_core the
tree builder's own tree from the root to the ten taps took 180 ps before the
first tap. Clusters of 16 (t6) only added buffers.

Leaving the SRAM clock pins on the tree (t8) brought the latest SRAM from
410.6 to 383.7 ps with no change at the registers, so the flow no longer
hangs them on leaves by script.

Chosen tree
-----------

The flow's clock stage builds t8: clones of every logic clock gate, SLVT scan
muxes, fixed BUFx24 root buffers beside both scan muxes, a tree below the two
root nets only, register clusters of 30 within 60 um and clone clusters of 8
within 60 um, and the SRAMs as sinks. The egress_clk port buffer joins the
free leaf nearest to it. It misses the estimate targets (300 ps and 50 ps on
clk_core, 300 ps and 40 ps on clk_fab) by about 150 ps and 85 ps on clk_core
and 50 ps and 12 ps on clk_fab.

Clock stage with the chosen tree
--------------------------------

``flow/quilotoa_rab/clock.tcl`` was run on place-5 as the clock stage runs it
(three threads), then the stage's report of each mode. It made 545 clones
(238 on clk_core and 307 on clk_fab)
and took 15 minutes, most of it in the setup repair:

.. code-block:: text

   [INFO RSZ-0094] Found 931 endpoints with setup violations.
       final |  4 | 359 | 46 | 0 | 26 | +0.0% | -103.846 | ... | u_core.u_write_xbar.gen_plane\[2\].u_x1_gate.u_icg_18/ENA

The stage's own reports at SS with the placement estimate, against cts-2:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2
     - this tree
   * - setup, full, clk_core (ps)
     - -84.3
     - -111.5 (clone enable in the write crossbar)
   * - setup, full, clk_fab (ps)
     - -70.2
     - -65.5 (``ahb_hrdata``)
   * - setup, reduced, clk_core (ps)
     - +160.7
     - +185.2
   * - worst hold, full, at FF (ps)
     - -228.6
     - -172.4

The project's clock check (``scripts/clock_tree.sh``) on this database, which
estimates clock wires with the platform's default resistance:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - cts-2 insertion / skew (ps)
     - this tree insertion / skew (ps)
   * - clk_core, SS
     - 629.5 / 266.9
     - 509.0 / 191.8
   * - clk_core, FF
     - 464.0 / 216.0
     - 353.3 / 148.5
   * - clk_fab, SS
     - 517.3 / 176.2
     - 412.7 / 103.0
   * - clk_fab, FF
     - 360.6 / 170.1
     - 292.2 / 116.8

Both modes read the same, and every figure still misses 350 ps and 80 ps. The
trials' own measure with clock wires as M5 reads 439.4 ps and 148.1 ps for
clk_core and 353.1 ps and 52.2 ps for clk_fab at SS on this database.

The worst setup paths now end at clone enables. A clone is clocked from the
tree's macro level, about 100 ps ahead of the registers, and its enable net
now reaches as many as 21 gates (an x1 gate of the write crossbar), so the clock gating check lost what the skew
gained elsewhere.

What was not done
-----------------

- No trunk on upper layers with a non-default rule was built. The tree keeps
  ``-apply_ndr none``, and every trial estimated clock wires as M5 (t9 aside),
  while route-1 put half its clock wire on M2 and M3.
- A designed top level for clk_core (the mux to one tap per region, balanced
  by hand, with the tree builder below each tap) is the next step. The trials
  show that the tree builder's own top level over the floorplan's channels is
  where the insertion and spread go.
- The worst clock-pin slew of each trial was read from the timer's
  ``slew_max`` property, which read 230 ps at the scan mux output where the
  delay calculation gives 20 ps, so the slew figures were left out of this
  record and the TT slew limit is unchecked.
- No trial was routed, and hold and setup with the new tree were only seen in
  the clock stage's own reports. ``make cts`` itself was not run, because the
  stage stamps of this build folder do not match the inputs, so make would
  have rebuilt synthesis to placement first.
