Integration notes
=================

These notes are for you if you place ``quilotoa_rab`` in the line-card chip.
The chip carries twelve copies, one for each 200G egress port group, and each
copy is the same hard block.

Clocks
------

Give each copy ``pll_hi`` (1.125 GHz) and ``pll_lo`` (750 MHz) on the pins at
the north-east corner of its PLL keep-out, ``clk_fab`` (900 MHz) on the north
edge between planes 1 and 2, and ``scan_clk`` (200 MHz) on the west edge. The
three functional clocks are asynchronous to each other. The block builds
``clk_core`` from its PLL inputs and forwards it on ``egress_clk``, so capture
the egress port with ``egress_clk`` and not with a copy of your own PLL
clock. The egress budgets in the block's constraints hold at the
``egress_clk`` pin as well as against the block's own registers.

Resets
------

Hold ``fab_rst_n`` and ``core_rst_n`` low for at least 16 ns, with the clocks
running. After power-on, release both. ``STATUS.CORE_READY`` rises once the
core domain has been clocked through reset, and the planes then return their
credits. A core reset alone disables the planes and raises ``irq``; enable
them again after the fabric has restarted its contexts at sequence 0.

Fabric senders
--------------

Each sender must count credits per plane and keep, for each context, at most
16 cells that it has sent and that the release port has not yet returned.
Count the release port's cells from 16 free slots a context after each reset
of the block. A sender that keeps these rules never has a cell dropped, and
the drop counters then stay at zero.

Constraints and views
---------------------

The block's constraints come in three files, one for each mode: ``full``,
``reduced`` and ``shift``. They share files arranged by clock and interface.
Port budgets count from the mean clock arrival at the block's registers, so
take the block's timing abstract for the mode and corner that you time.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input budget
     - output budget
   * - planes and release port
     - clk_fab
     - 500 ps
     - 550 ps
   * - egress, full rate
     - egress_clk
     - 400 ps
     - 400 ps
   * - egress, reduced rate
     - egress_clk
     - 600 ps
     - 600 ps
   * - AHB-Lite and irq
     - clk_fab
     - 550 ps
     - 550 ps
   * - every port in scan shift
     - scan_clk
     - 2 ns
     - 2 ns

Power
-----

The block's top supply layer is M9, which is the top of the chip's grid, so
the block's 3% static drop budget covers the whole path from the bump to the
cell. Place bumps over the block at the pitch that the plan gives, and keep
the SRAM row under the denser part of the mesh.
