Integration notes
=================

These notes are for you if you place ``quilotoa_rab`` in the line-card chip.
The chip carries twelve copies, one for each 200G egress port group, and each
copy is the same hard block of 235.44 um x 176.58 um. Every figure below comes
from run route-3, which built the RTL of commit 0530cff with the flow of
commit d2c2f62 and the clock stage of commit 5d0e777. Route-3 is not signed
off. Its whole sign-off run ends SIGNOFF OPEN, with slack, clocks, electrical
and goals open (see the README), so treat its timing figures as the state of
the block, not as its final values.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database into
``build/quilotoa_rab/handoff/``. The small views are also kept under
``handoff/`` in the repository. Those under ``handoff/`` come from route-8's
final database; release 1.1's are at its tag. Each timing model and each constraint file is
written in an OpenROAD session of its own, with one corner loaded for a model.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``quilotoa_rab.gds``
     - layout, the SRAM cells left empty as the kit ships them
   * - ``quilotoa_rab.lef``
     - abstract: pins, supply pins on M9, and obstructions by layer
   * - ``quilotoa_rab.v``
     - final netlist with the 16 scan chains, without fill and tap cells
   * - ``quilotoa_rab.spef``
     - parasitics of the final database, for both corners
   * - ``quilotoa_rab_MODE_CORNER.lib``
     - late timing models for ``full`` and ``reduced`` at SS and FF, and for
       ``shift`` at SS
   * - ``quilotoa_rab_MODE_CORNER_early.lib``
     - the early timing model of each late one
   * - ``quilotoa_rab_MODE.sdc``
     - the block's constraints of each mode, written out resolved
   * - ``checksums.txt``
     - SHA-256 of the GDS, the netlist and the SPEF

The large views are not kept in the repository, so check the copies that you
receive against the sums below.

.. list-table:: SHA-256 of the large views, run route-3
   :header-rows: 1

   * - file
     - SHA-256
   * - ``quilotoa_rab.gds``
     - ``1c5cd2b696d6cfed9198082d2f8b1e55b27694bc0e185ae26cf9709a33f3b36d``
   * - ``quilotoa_rab.v``
     - ``ecf30702d67c24d49290e5de110e8cec55aa9af88b443901f4664793a5bd7230``
   * - ``quilotoa_rab.spef``
     - ``b9800d12109479d4dafaaaf2a7ba79f1211c18fafab4d177dfec8c2f18e50fe4``

The kit's extraction rules hold one RC corner, so the same SPEF serves the SS
and FF timing corners, as in sign-off. The mode files under ``sdc/`` take
their port budgets from a helper of the sign-off tool, so the hand-off SDC is
written out by ``write_sdc`` with every reference pin named, and reads without
that helper.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each mode and corner has a late and an early model of the one cell
``quilotoa_rab``. Read both for the mode and corner that you time, one corner
a session, so that the fast corner keeps its own clock-to-output delays::

    read_liberty -max quilotoa_rab_full_FF.lib
    read_liberty -min quilotoa_rab_full_FF_early.lib

``write_timing_model`` writes each clock-to-output table from the latest path
only, so the late model alone would be optimistic for hold at your inputs, by
up to 238 ps on ``ahb_hrdata``. The early model repeats the late one with
every output arc measured again on the earliest path, at each load of its
table, in the same session and without the derates, as the late arcs are.
The session also measures the late arcs this way and stops unless they match
the written ones within 1 ps (0.10 ps on route-3), except at the table's
smallest load, where an excess moves the early value earlier by as much. The setup and hold
constraints at the inputs are the same in both.

``make check-abstract`` times every pair of models against the netlist with
its SPEF, both with every port constrained at zero delay, the inputs undriven
and 5 fF on every output. It also compares the clock tree paths of every
clock pin in both models, earliest and latest, for a rising and a falling
edge at the pin, with the clock latency of the netlist to the register and
SRAM clock pins. Note these properties of the models.

- The models are written without the mode files' driving cells and loads.
  Your timer adds your driver's delay into the pin capacitance, as it would
  for a cell. The constraints and clock-to-output delays do not change with
  the slew at an input pin, so time a port with a slow driver flat.
- The arcs carry nominal delays without the block's 5% OCV derate, which
  also acts on the clock latency inside the block. At SS the ``clk_fab``
  latency at the registers runs from 183 to 245 ps in run route-3, so the
  derate takes 9 to 12 ps from each plane input check through the clock
  alone. Keep that margin on the inputs.
- The core-clock arcs are related to the PLL pin of the mode (``pll_hi`` in
  ``full``, ``pll_lo`` in ``reduced``), with the clock mux and tree inside
  them. ``egress_clk`` has an edge arc from that pin only.
- The clock tree paths of that PLL pin give the latency to the core registers
  and to the flops of its own mux leg, and those of the other PLL pin give the
  latency to its own leg's flops alone. Release 1.1's models give the core
  tree to the closed leg's pin (in ``full``, none on ``pll_hi`` and 509.4 ps
  rise, 560.4 ps fall on ``pll_lo`` at SS; in ``reduced``, 507.2 ps on
  ``pll_hi``), so with them take the latency of the PLL pins from the tables
  under Clocks.
- In the functional modes the scan outputs' arcs are measured with their
  false path lifted. Their late arcs come out up to 2.4 ps off the written
  ones, which no functional mode times.

.. list-table:: Largest difference between model and netlist in ps, run route-3
   :header-rows: 1

   * - ports
     - check
     - full SS
     - full FF
     - reduced SS
     - reduced FF
     - shift SS
   * - every input
     - setup and hold
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - every output
     - setup
     - 0.51
     - 0.49
     - 0.51
     - 0.49
     - 0.52
   * - every output
     - hold
     - 0.64
     - 0.65
     - 0.64
     - 0.65
     - 0.65

The check's limit is 4 ps, half the 8 ps hold uncertainty, so that a model
error leaves at least half of that margin to the chip. It holds the clock tree
paths too, since an error in the block's latency moves the chip's clock
against every block register. The models of run route-3 meet it on every port
group in every case, with ``planeN_credit`` the worst in output hold. Their
clock tree paths were not compared then. The reset inputs are checked in setup
only, because the block bounds them without a hold check. The test ports are
timed in ``shift`` only. The check is also run on three bad copies of the
models and must fail on each. One has 20 ps added to every plane data setup
constraint and fails on the plane inputs alone. In another the early models
repeat the late ones, as ``write_timing_model`` alone would give, and it fails
on output hold alone. In the third the running PLL pin's clock tree paths are
moved to the other PLL pin, and it fails on the clock tree paths of the two
PLL pins alone.

Pins
----

Signal pins are 0.024 um wide and 0.6 um deep, on M5 on the north and south
edges and on M4 on the east and west edges. Positions run west to east on the
north and south edges and south to north on the east and west edges, in um
from the block's lower-left corner. Buses run from bit 0 upward. The pins
have not moved since run route-1.

.. list-table:: Signal pins of run route-3
   :header-rows: 1

   * - edge
     - pins, in order
     - from
     - to
   * - north (590)
     - plane 0 (``valid``, ``sop``, ``eop``, ``ctx``, ``seq``, ``data``,
       ``credit``)
     - 2.208
     - 58.656
   * - north
     - plane 1
     - 59.040
     - 115.536
   * - north
     - ``clk_fab``, ``fab_rst_n``, ``plane_release_valid``, ``_ctx``,
       ``_count``
     - 115.920
     - 119.472
   * - north
     - plane 2
     - 119.856
     - 176.352
   * - north
     - plane 3
     - 176.736
     - 233.232
   * - east (277)
     - ``egress_data[127:0]`` (lane 0)
     - 2.304
     - 81.408
   * - east
     - ``egress_ready``, ``egress_valid``, ``egress_clk``, ``egress_pair``,
       ``egress_ctx``, ``egress_seq``, ``egress_beat``, ``egress_eop``
     - 82.032
     - 94.512
   * - east
     - ``egress_data[255:128]`` (lane 1)
     - 95.136
     - 174.240
   * - south (87)
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_htrans``,
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - 61.824
     - 232.416
   * - west (36)
     - ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 62.448
     - 172.992
   * - keep-out boundary
     - ``pll_lo`` at y = 57.36, ``pll_hi`` at y = 58.32, both at x = 58.86
       on M4
     -
     -

VDD and VSS are pins on the block's M9 straps, which run north to south
over the core, 1.6 um wide. The two supplies alternate every 4 um.

PLL keep-out
------------

The south-west corner of the block, 58.86 um x 58.86 um from the origin, is
left for the core PLL. It holds no cell and no signal wire of the block. The
block's M8 and M9 supply mesh crosses it, so the abstract obstructs M8 and M9
over the whole block, and M1 to M7 and the implant layers everywhere except
the keep-out. Place the PLL inside the keep-out on M1 to M7, and connect its
outputs to ``pll_hi`` and ``pll_lo`` on the keep-out's east boundary near its
north-east corner. The block's clock mux stands just east of these pins.

Clocks
------

Give each copy ``pll_hi`` (1.125 GHz) and ``pll_lo`` (750 MHz) from the PLL,
``clk_fab`` (900 MHz) on the north edge between planes 1 and 2, and
``scan_clk`` (200 MHz) on the west edge. The three functional clocks are
asynchronous to each other. The block builds ``clk_core`` from its PLL inputs
and forwards it on ``egress_clk``. Each PLL pin drives one BUFx4 ahead of the
mux, 1.0 to 1.1 fF in the timing models.

The latency from each clock port to the block's registers and SRAM clock pins
is given below from the netlist and SPEF without OCV derate (the netlist
timing of ``make check-abstract``), with the mean arrival from sign-off,
which includes the derate. In ``full`` the core registers take ``pll_hi``
through the mux, and in ``reduced`` they take ``pll_lo``. Either PLL port
also clocks the few flops of its own mux leg, about 34 ps after the port at
SS.

.. list-table:: Clock latency to the registers in ps, run route-3
   :header-rows: 1

   * - clock port
     - registers
     - mode
     - corner
     - earliest
     - latest
     - mean
   * - ``pll_hi``
     - core
     - full
     - SS
     - 286.3
     - 507.2
     - 382.7
   * - ``pll_hi``
     - core
     - full
     - FF
     - 195.5
     - 380.5
     - 264.1
   * - ``pll_lo``
     - core
     - reduced
     - SS
     - 287.3
     - 509.4
     - 384.3
   * - ``pll_lo``
     - core
     - reduced
     - FF
     - 195.4
     - 381.0
     - 264.3
   * - ``clk_fab``
     - fabric
     - both
     - SS
     - 182.7
     - 245.3
     - 221.7
   * - ``clk_fab``
     - fabric
     - both
     - FF
     - 124.8
     - 187.7
     - 147.3

The spread from earliest to latest is the clock skew inside the block.
``make check-clock`` measures each tree with the mode files' 5% derate,
``clk_core`` from the mux output and ``clk_fab`` from its port. Both
functional modes give the same figures.

.. list-table:: Clock trees in ps, run route-3
   :header-rows: 1

   * - clock
     - corner
     - insertion delay
     - skew
   * - ``clk_core``
     - SS
     - 464.2
     - 216.5
   * - ``clk_core``
     - FF
     - 360.2
     - 185.0
   * - ``clk_fab``
     - SS
     - 261.2
     - 53.9
   * - ``clk_fab``
     - FF
     - 198.8
     - 59.7

The targets are 350 ps of insertion delay and 80 ps of skew. ``clk_fab``
meets both at both corners. ``clk_core`` misses both. Its earliest sinks are
the SRAM clock pins (bank 5 at 247.7 ps at SS), and its latest are registers
of the dispatch unit.

Rate switch
~~~~~~~~~~~

The rate is chosen by software. To switch, write ``CTRL.RATE_REDUCED`` (1 for
750 MHz, 0 for 1.125 GHz) and poll ``STATUS.SWITCH_BUSY`` until it reads 0.
``STATUS.RATE_ACTIVE`` then shows the new rate. Traffic may continue across
the switch, and no cell is lost or reordered.

The switch runs in these steps:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - the held select in ``clk_fab`` takes the request, once no earlier
       switch is under way
     - 1 ``clk_fab`` cycle
   * - the running leg synchronizes the select in two rising stages and
       closes its gate on a falling edge, and ``clk_core`` stops
     - at most 3 ``pll_hi`` or 4 ``pll_lo`` cycles
   * - the other leg sees the first leg closed, synchronizes it the same way
       and opens its gate, and ``clk_core`` starts at the new rate
     - at most 3 ``pll_hi`` or 4 ``pll_lo`` cycles
   * - the open leg is reported back to ``clk_fab`` through two stages, and
       ``SWITCH_BUSY`` falls
     - 2 to 3 ``clk_fab`` cycles

So ``clk_core`` and ``egress_clk`` stop for at most 5.3 ns going into reduced
rate and 2.7 ns going into full rate, and a switch ends within about 13 ns of
the write. No high or low phase of ``clk_core`` is shorter than half a
``pll_hi`` period (444 ps). If the request changes during a switch, the
switch completes first and the mux then follows the request as it stands. The
mux legs are reset, with both closed, only while both resets are asserted.
The testbench's ``rate_switch`` run, which switches both ways under traffic,
passed in the sign-off of run route-3.

Resets
------

Both resets are active low and asynchronous at the ports, and each domain
synchronizes assertion and release. Hold each reset low for at least 16 ns
with the clocks running, alone or together. After power-on, assert both and
release them together. The ``pll_hi`` leg opens, the core is clocked through
reset, and ``STATUS.CORE_READY`` rises. Only then do the planes return their
8 credits each. The first AHB-Lite address phase may be sampled at the fourth
``clk_fab`` edge after ``fab_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``fab_rst_n``
     - Resets the registers (both rate and plane enables included), the
       credit counts, the planes and the FIFO write sides, the release port
       and the AHB-Lite slave. The core domain is reset with it, because the
       fabric restarts every context at sequence 0. ``clk_core`` keeps
       running.
   * - ``core_rst_n``
     - Resets every context to head 0 and empty, the crossbar, dispatch,
       egress queue and counters, and both pointers of every FIFO. Each plane
       keeps its count of the sender's credits, discards beats that arrive
       on them, clears its ``PLANE_ENABLE`` bit and raises ``irq``
       (``IRQ_STATUS.CORE_RESET``). Set the enables again once the fabric has
       restarted its contexts. ``clk_core`` keeps running.
   * - both
     - All of the above, and the mux legs close, so ``clk_core`` and
       ``egress_clk`` stop and ``egress_valid`` falls at once.

No port accepts a transfer while the logic behind it is in reset.

Fabric senders
--------------

Each sender must count credits per plane and keep, for each context, at most
16 cells that it has sent and that the release port has not yet returned.
``plane_release_valid`` is high for one ``clk_fab`` cycle for each release,
with the context on ``plane_release_ctx`` and 1 or 2 released cells on
``plane_release_count``. It is not acknowledged, so the sender must take it
in that cycle. Count the release port's cells from 16 free slots a context
after each ``fab_rst_n`` and each core reset. A sender that keeps these rules
never has a cell dropped, and the drop counters then stay at zero.

Egress receiver
---------------

The block forwards ``clk_core`` on ``egress_clk``, tapped from the tree near
the egress registers, so capture the egress port with ``egress_clk`` and not
with a copy of your own PLL clock. At the ``egress_clk`` pin, every egress
output settles at least 400 ps (full rate) or 600 ps (reduced rate) before
the next rising edge, and changes no earlier than the edge at the pin. Your
receiver's setup time and the wire and clock delays that you add must fit
in those 400 or 600 ps, and its hold time must be met by the change at the
pin. ``egress_ready`` is sampled with the same budget against
``egress_clk``. ``egress_clk`` stops during a rate switch and while both
resets are asserted, and never gives a phase shorter than 444 ps.

The delay from the PLL pin to the ``egress_clk`` pin is given below from the
netlist and SPEF, without OCV derate. The early models give this edge
within 0.2 ps, and the late models 13 to 20 ps later.

.. list-table:: Earliest delay from the PLL pin to the ``egress_clk`` pin (rising edge, 5 fF), run route-3
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - full (from ``pll_hi``)
     - 382.4 ps
     - 278.1 ps
   * - reduced (from ``pll_lo``)
     - 383.4 ps
     - 278.0 ps

Scan
----

``test_mode`` high puts ``scan_clk`` on every flop of both domains, opens
every clock gate and passes each reset port straight through its
synchronizer. ``scan_en`` high shifts the 16 chains, one bit each
``scan_clk`` cycle. Hold both low in functional use. The tester must hold
``fab_rst_n`` and ``core_rst_n`` high while the chains shift. Chains marked
inverting give the complement of the shifted-in bit at ``scan_out``. In run
route-3, ``make check-scan`` shifts all 16 chains.

.. list-table:: Scan chains of run route-3
   :header-rows: 1

   * - chains
     - domain
     - flops each
     - inverting
   * - 0, 1, 3, 4, 6
     - ``clk_fab``
     - 665
     - yes
   * - 2, 5, 7
     - ``clk_fab``
     - 666
     - no
   * - 8, 10, 13
     - ``clk_core``
     - 991
     - yes
   * - 9, 11, 12, 14, 15
     - ``clk_core``
     - 992
     - no

The clock-mux leg flops, the reset synchronizers, the core-ready flag and
the asynchronously cleared egress valid bits are not on the chains.

Power
-----

The block's top supply layer is M9, which is the top of the chip's grid, so
the block's 3% static drop budget covers the whole path from the bump to the
cell. Each supply needs bumps on a 40 um lattice, the VSS lattice offset by
20 um in x and y, with 16 um pads, each centred on an M9 strap of the other
supply. Keep the SRAM row under the denser part of the mesh.

Power is given for the sign-off workload (full rate, with the activity of the
testbench's sustained run), with each SRAM at 5 mW. ``make power-corners``
runs ``report_power`` on the final database at SS and TT with the switching
activity that sign-off's power check annotates, and sums the standard cells
apart from the SRAMs. At TT its standard-cell figure equals sign-off's
(98.75 mW less the SRAMs' 65.37 mW). These figures are estimates, because the
SRAM views are typical only.

.. list-table:: Power and static drop, run route-3
   :header-rows: 1

   * - figure
     - SS
     - TT
   * - standard cells
     - 29.1 mW
     - 33.4 mW
   * - of which leakage
     - 1.59 mW
     - 0.22 mW
   * - eight SRAMs at 5 mW
     - 40.0 mW
     - 40.0 mW
   * - block
     - 69.1 mW
     - 73.4 mW
   * - static drop, VDD
     -
     - 1.72% (12.0 mV)
   * - static drop, VSS
     -
     - 1.52% (10.6 mV)

The SS figure is the lower one, because switching and internal energy fall
with the slow corner's 0.63 V supply (0.7 V at TT), while its leakage, at
100 C, is seven times TT's. Power at FF has not been computed.

The drop is sign-off's at TT, fed at the bump points of the grid. Both rails
are worst at a buffer of the core clock tree near (165.7, 69.9) um. Sign-off
counts each SRAM at its own Liberty power (3.2 mW) with 5 mW on top, 98.7 mW
for the block, so the drop is pessimistic against 5 mW an SRAM. The chip's
grid must add no drop between the bumps and the block's M9.

Constraints and views
---------------------

The block's constraints come in three files, one for each mode: ``full``,
``reduced`` and ``shift``. Port budgets count from the mean clock arrival at
the block's registers.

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

Sign-off of run route-3 gives the worst port slack below. Full and reduced
rate give the same figures, except where two are given (full, then reduced).

.. list-table:: Worst port slack in ps, run route-3
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - plane inputs
     - 391.1
     - -41.3
   * - ``egress_ready``
     - -4.7, 226.7
     - 3.0
   * - AHB-Lite inputs
     - 161.8
     - -2.6
   * - ``planeN_credit``
     - 315.6
     - 62.9
   * - release port
     - 300.4
     - 47.7
   * - egress outputs
     - 122.5, 353.9
     - 20.6
   * - AHB-Lite outputs and ``irq``
     - 4.4
     - 118.2

Every plane input misses hold at FF. Until that is fixed, keep each plane
input stable for at least 41.3 ps after the edge that its budget counts from,
where the budget allows 0 ps. In ``shift`` at FF, ``scan_in`` misses hold by
up to 47.3 ps, the plane inputs by 34.9 ps and ``egress_ready`` by 21.3 ps,
so the tester must hold them as long.
