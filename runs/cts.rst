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

Flow runs
---------

cts-2 ran the flow's clock stage (trial g's tree, then setup repair at both
corners) on place-5. Three attempts before it stopped early, each with a cause
that the flow now handles:

- The setup repair with every move had not ended its first pass after 35
  minutes. The move list is now VT swap, sizing, pin swap and buffering, the
  total is repaired at the worst quarter of the endpoints, and the repair
  stops after 200 iterations.
- The detached SRAM clock pins were hung on the scan mux's output net, because
  the search for leaves stepped only through buffers named by the tree builder
  and stopped at the new trunk buffer. The banks then read 935 ps of latency
  and -477 ps of hold at their address pins. The search now steps through any
  buffer.
- Hold repair stopped at the default cap of buffers:

  .. code-block:: text

     [INFO RSZ-0046] Found 6241 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 15985 hold buffers.
     [ERROR RSZ-0060] Max buffer count reached.

  The hold misses come from the skew of the gated branches. Hold repair left
  the clock stage and was moved to the timing ECO on the routed wires, with a
  cap of half the cell count.

cts-2 at SS with the placement estimate, from the flow's reports of each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup slack (ps)
   * - full
     - clk_core
     - -84.3 (clock gate enable in the write crossbar)
   * - full
     - clk_fab
     - -70.2 (``ahb_hrdata`` output)
   * - reduced
     - clk_core
     - +160.7
   * - shift
     - scan_clk
     - +2369.6

Worst hold slack at FF before any hold repair is -228.6 ps in full mode. The
egress_clk figure of the flow's report (-23.7 ps) mixes both corners, as the
clock script notes.

``make check-clock CLOCK_STAGE=4_cts`` measured the trees of cts-2, one corner
a session:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew at the sinks (ps)
   * - clk_core
     - SS
     - 629.5 (bank 0's clock pin)
     - 266.9
   * - clk_core
     - FF
     - 464.0
     - 216.0
   * - clk_fab
     - SS
     - 517.3
     - 176.2
   * - clk_fab
     - FF
     - 360.6
     - 170.1

Both functional modes read the same. Every figure misses its target of 350 ps
and 80 ps. clk_fab's tree is worse here than in trial g, and the latest
clk_fab sink is a FIFO read register; the cause has not been read yet. The
check's bad case needs a good tree that meets the clk_fab skew limit at FF,
so the check failed as a whole on this tree.

What is left
------------

The trees miss both targets. The gated branches of the write crossbar and
dispatch end about 150 ps after the free branches, which also makes the
6,000 hold endpoints. The next step is a designed trunk and balanced gated
branches (placing each gate near the middle of its flops and building its
subtree first, then balancing the root tree to the gates' insertion), as the
plan asks, not more settings of the stock tree builder.
