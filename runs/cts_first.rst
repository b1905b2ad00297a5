Clock tree, first attempt (cts-1)
=================================

This run built the clock trees on the database of place-3 with the first
version of ``flow/quilotoa_rab/clock.tcl``: BUFx12 root, BUFx4 to BUFx12
tree, clock wires estimated on M5, the SRAM clock pins and the egress_clk
port taken off the tree and hung on the nearest leaf afterwards, the SDC read
again with the tree built, then setup and hold repair at both corners.
Parasitics are still the placement estimate.

The tree builder found the clk_core tree below the scan mux and built it as
one tree for both rates. Each SRAM joined a leaf 2 to 52 um from its driver
(bank 0, at the west end, has the farthest).

Setup repair closed most setup misses of the placement with VT swaps and
upsizing:

.. code-block:: text

   0*   |  0 |   0 |  0 | 0 |  0 | +0.0% | -229.862 | -37088.6 | -17722.8 | 553
   final| 28 | 942 | 56 | 1 | 74 | +0.1% |    0.037 | -26682.4 |      0.0 |   0
   [INFO RSZ-0051] Resized 942 instances: 282 up, 0 up match, 0 down, 660 VT

Reports of each mode, read again in sessions of their own:

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup slack at SS (ps)
     - worst hold slack at FF (ps)
   * - full
     - clk_core
     - -37.1
     - -164.9 (any group)
   * - full
     - clk_fab
     - -39.0
     -
   * - full
     - egress_clk
     - -30.3
     -
   * - reduced
     - clk_core
     - +214.2
     -
   * - shift
     - scan_clk
     - +2417.0
     - -201.9 (any group)

The tree was not good enough:

.. code-block:: text

   Clock clk_core
    514.18 source latency u_core.u_write_xbar.gen_plane[2].bank_q[7]$_SDFF_PN0_/CLK ^
   -268.89 target latency u_core.u_write_xbar.gen_plane[1].u_x1_gate.u_icg/CLK ^

The insertion delay at the worst flop (514 ps) is over the 350 ps target.
Hold was not closed. The SRAM write data missed by up to 49 ps, which is the
50 ps that the fakeram pins need, and the hold repair stopped on the egress
outputs, whose forwarded clock takes a latency that mixes both corners in a
two-corner session (-194 ps there). The tree trials and the later runs are in
the clock tree record.
