Clock tree
==========

The trees are built on the placed database by
``flow/quilotoa_rab/clock.tcl``. clk_core starts at the glitch-free mux east
of the keep-out's north-east corner and passes the core scan mux beside it;
clk_fab starts at its north-edge port and passes its scan mux beside the port.
The SRAM clock pins and the egress_clk port are taken off the tree while it is
built and hung on the nearest leaf afterwards.

Tree trials
-----------

Each trial built the tree alone on the database of place-3 in a scratch
session (four threads, about 40 s for the tree), then timed it with
propagated clocks at SS on the placement estimate. Latency is the clock
arrival at each register's clock pin, measured from the mux output for
clk_core and from the port for clk_fab. The scratch script is not part of
the flow.

The stock tree (trial a) left 220 ps before its first buffer's output:

.. code-block:: text

     2   28.1  259.2  109.6  109.6 ^ u_scan_mux_core.u_mux/Y (AO22x2_ASAP7_75t_R)
     2   14.4   35.1  109.9  219.6 ^ clkbuf_0_net17429/Y (BUFx12_ASAP7_75t_L)

The tree builder puts its root buffer near the middle of the sinks, so the
AO22 of the scan mux drove about 150 um of wire. The gated branches behind the
write crossbar's clock gates came last, through an ICGx1 driving a subtree of
up to 150 flops across the core.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core latency (ps)
     - clk_core spread (ps)
     - clk_fab latency (ps)
     - clk_fab spread (ps)
   * - a
     - stock tree, BUFx4 to BUFx12
     - 388 to 526
     - 138
     - 315 to 356
     - 42
   * - c
     - a with ``repair_clock_nets``
     - 388 to 526
     - 138
     - 315 to 356
     - 42
   * - b
     - c with a BUFx24 after both scan muxes
     - 366 to 590
     - 224
     - 366 to 421
     - 56
   * - d
     - b with clusters of 30 within 80 um
     - 358 to 590
     - 232
     - 356 to 401
     - 45
   * - e
     - b with the clock gates sized to ICGx4
     - 360 to 507
     - 147
     - 328 to 398
     - 70
   * - f
     - b with BUFx8 to BUFx24 and a BUFx24 root
     - 105 to 847
     - 742
     - 217 to 912
     - 695
   * - g
     - e with the BUFx24 on clk_core only
     - 361 to 508
     - 147
     - 317 to 367
     - 49
   * - h
     - g with clusters of 12 within 30 um
     - 361 to 508
     - 147
     - 315 to 383
     - 69

Trial g is the flow's tree. The buffer after the scan mux cut the front of the
tree from 220 ps to about 80 ps, but the tree builder then placed its levels
differently, and the gated branches still end late. Sizing the gates took
80 ps off the gated branches. On clk_fab the extra buffer only added delay,
since the port and its scan mux stand next to the FIFOs that the tree feeds.

What is left
------------

clk_core's spread is 147 ps against 80, and its latency 508 ps against 350,
both from the gated write-crossbar branches. clk_fab's spread is within 80 ps,
and its latency (367 ps) is 17 ps over, at the register file by the south
edge. The flow's own measurement of the built, repaired and routed trees
replaces these figures in the runs table.
