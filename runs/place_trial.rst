Trial placement
===============

This run took the first full RTL through synthesis, floorplan, scan swap and
stitch, and timing-driven placement (run place-2 of the runs table, RTL of
commit 56ce609 with the flow of commit 4bbdadc, ``make place``). It decided
the FIFO depth and which RTL paths are long.

Results
-------

Worst setup slack by mode and clock at SS, after placement, from the flow's
report:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - slack (ps)
     - limit (5% of period)
     - endpoint
   * - full
     - clk_core
     - -147.8
     - -44
     - ``u_core.duplicate_drop[1]``
   * - full
     - clk_fab
     - +11.8
     - -56
     - ``ahb_hrdata[7]``
   * - full
     - egress_clk
     - +161.7
     - -44
     - ``egress_eop[0]``
   * - reduced
     - clk_core
     - +259.8
     - -67
     - ``egress_ctx[1]``
   * - reduced
     - clk_fab
     - +11.8
     - -56
     - ``ahb_hrdata[7]``
   * - shift
     - scan_clk
     - +2443.7
     - -250
     - ``ahb_hrdata[7]``

Only ``full`` mode on clk_core misses its bound. The cell count of the
synthesized netlist, from ``make check-cells``:

.. code-block:: text

   check-cells: FIFO depth 8
   check-cells:  11960 flops
   check-cells:  49317 logic cells without buffers and ties (10001 inverters)
   check-cells:     58 clock gates, 5839 buffers, 2 ties, 8 SRAMs
   check-cells:  61335 flops, gates and logic, 123% of the estimate of 50000

``make check-slvt`` read 15.5% SLVT cells, and ``make check-floorplan``
passed every item, with 16 chains of 665 to 827 flops.

Cause
-----

The worst clk_core paths start at the X1 check registers (``check_ctx``) and
end at ``x1_valid`` and the duplicate flags. The context of a first beat
selects head, present and busy bits from all 32 contexts, which stand across
the south region, so the path carries three repeater stages of about 100 ps
each before the compare. A trial of the core alone in RVT also put the
scheduler 360 to 410 ps short. The flow's mix of LVT and SLVT brought that
path inside the X1 miss.

.. code-block:: text

   u_core.check_ctx[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       58.27
   place15293/Y (BUFx6f_ASAP7_75t_L)                          216.21
   _095700_/Y (NAND2x1_ASAP7_75t_R)                           619.88
   _095866_/Y (AND4x1_ASAP7_75t_R)                            821.41
   u_core.u_write_xbar.x1_valid[1]$_SDFF_PN0_/D               970.02
   slack (VIOLATED)                                          -144.98

Decision and next fix
---------------------

The count calls for a FIFO depth below 7, and the throughput run misses its
goal already at 8, so the depth stays at 8 and the planned size is corrected
to the measured count (see the plan). The next RTL change splits the X1
check into a registered select of the context's state, one cycle ahead of the
compare, or precomputes the window and slot flags per context. It was not
made in this run.

``signoff run signoff/quilotoa_rab.toml --early`` on this database passed
lock, placement (taps), exceptions, constrained and sdc in every mode, with
76,126 timed endpoints and 38 exceptions. Not checked here: hold, any clock
tree, routing.
