clk_core tree by region
=======================

Route-3 missed the clk_core limits on its routed database. ``make
check-clock`` read 464.2 ps of insertion and 216.5 ps of skew at SS, and
360.2 and 185.0 ps at FF, against 350 and 80 ps. Sign-off found the egress
port registers up to 57.8 ps from their mean (at most 44.4 ps) and four
clock pins at 76.1 ps of slew at TT (at most 60 ps). The tree builder had
laid one H-tree over the whole block and taken the SRAM clock pins and the
clock-gate clones as macro sinks, which it clocked about 230 ps ahead of the
register leaves. The hold misses at FF from the bank data registers to the
dispatch select registers come from that gap.

The clock stage now builds the top of clk_core by script and leaves only the
subtrees to the tree builder. This record gives the budget, the structure,
how the trees were judged, and the trials (cts-5a to cts-5f) on the
placement of route-3 (place-7).

Budget
------

The delays below are at SS with the late 5% derate left out. The stages of
the trunk, the branches and the subtrees were measured on test nets by
``scripts/clock_budget.tcl``: it opens the placed database at SS alone,
builds each stage from the kit's cells at the stated length and load, clocks
its input with a 20 ps edge, estimates the wires from placement and reads the
arrival at the far load. Wires under the double rule on M6 take half the
resistance of the minimum wire (5.93 ohm/um) and 12% more capacitance
(0.197 fF/um), an estimate from the layer values of the kit, since the
extraction rules were not read for the wider wire. The subtree wires are M5
of minimum width, as the stage estimates clock wires. The scan mux is taken
from ``report_dcalc`` in the design.

.. list-table::
   :header-rows: 1

   * - stage
     - cells and load
     - delay at SS (ps)
   * - scan mux, from the clock mux output
     - AO22x2 SLVT into the root buffer
     - 26
   * - trunk
     - root BUFx24 and 100 um to the branch buffers at the centre
     - 48 (68 on M5 of minimum width)
   * - branch
     - BUFx16f and 40 to 130 um to the tap's first buffer
     - 22 to 34 (23 to 46 on M5)
   * - tap's first buffer
     - BUFx12 to two buffers over 50 um
     - 28
   * - subtree branch
     - BUFx12 to two buffers over 50 um
     - 28
   * - leaf
     - BUFx16f to 30 registers over 60 um
     - 40
   * - total to a register
     -
     - 192 to 204
   * - gated register, from the tap
     - gate tap buffer, gate buffer to 4 clones, ICGx5 to 24 registers
     - 28 + 24 + 37 = 89, against 28 + 28 + 40 = 96 for a free register
   * - delay buffer
     - BUFx4 to one buffer
     - 23

So 350 ps at SS is met by construction with about 140 ps to spare for the
loads and routes that the test nets leave out. The trunk needs no repeater:
a BUFx24 or BUFx16f drives 150 um under the double rule in 38 to 57 ps,
and a repeater costs about 21 ps of its own, so the script buffers the trunk
only every 150 um, and this trunk is 101.5 um long.

On the global routes the stages read slower than the budget: the root stage
took 65 ps with 13 to 18 loads at the end of the trunk (slew 80 to 118 ps
at the branch buffers), a loaded first buffer 40 to 58 ps, and the longest
branch 50 ps. The trees below spend that margin, and the delay buffers that
line the taps up add 22 to 66 ps to the faster taps.

Structure
---------

``flow/quilotoa_rab/clock.tcl`` builds, in this order:

1. The stage's earlier steps as before: one tie cell a pin, clones of every
   logic clock gate (24 registers within 25 um), the PLL input buffers, SLVT
   scan muxes and the BUFx24 root buffers beside both scan muxes.
2. Buffering of scan_en and test_mode, as the global-route stage does it.
   The test mode net had 7.9 ns of slew, and although case analysis holds it,
   the timer carried it through both scan muxes into 340 ps of slew at the
   root buffers, about 50 ps on every clock arrival of both clocks.
3. Regions from the database: the bank row, its four channels from the bank
   edges, the north strip, the south core and the east strip. Each
   clk_core pin goes to the region of its location. The egress port
   registers, found as the startpoints of the egress outputs and the
   endpoints from egress_ready (286 registers), go to a group of their own
   when they stand east of the bank row, with the output gate's clones and
   the egress_clk port buffer. Port registers that placement left west of
   the row's east end stay on their region's tap.
4. Taps: each region is cut into parts of at most 350 pins within 150 um
   (16 taps and the egress tap).
5. The centre: the point off the banks and the keep-out where the longest
   branch is shortest, (129.1, 89.1) in channel 2. The trunk runs from the
   root buffer to it, 101.5 um, with no repeater.
6. One BUFx16f branch buffer per tap at the centre, each driving one wire to
   its tap. Trunk and branches get a rule of double width and spacing on M4
   to M7 (``create_ndr``, ``assign_ndr``).
7. Stand-ins: each clone, SRAM clock pin and the egress_clk buffer is
   replaced on its tap's net by a small register at its place, so that the
   tree builder clusters and balances it with the registers.
8. ``clock_tree_synthesis -clk_nets`` on the 17 branch nets and clk_fab's
   root net, with the stage's earlier settings. The tree builder gives most
   taps a first buffer, one level of branch buffers and the leaves.
9. Each pin takes its stand-in's place. The clones of one leaf get a
   BUFx16f gate buffer, and the gate buffers of a tap a gate tap buffer on
   the branch net, so that a gated register is three stages below the tap,
   as a free one is. Where a tap's tree has two stages, the gate buffers
   hang on the branch net itself. An SRAM gets a BUFx16f on its leaf buffer's input. The
   egress_clk buffer takes its leaf, beside the port registers.
10. A global route on the stage's database (ten congestion rounds), then
    delay buffers from one measurement of every pin: ahead of each gate or
    SRAM buffer whose registers come early against the free registers of its
    tap, then ahead of the branch buffers of the faster taps at the centre.
11. clk_fab's clone delay buffers, the forwarded clock's false path and the
    setup repair, as before.

The delay buffers ahead of each clk_core clone (cts-4) are gone: a clone
now sits at a leaf buffer's level in the tree, and what is left of its
offset is measured on the global routes. clk_fab keeps its tree and clone
delay buffers.

Judging the trees
-----------------

``scripts/clock_tree.sh --global-route DATABASE`` routes the database
globally once (``scripts/clock_tree_grt.tcl``, ten congestion rounds, about
three minutes), writes the estimate of the routes as SPEF, and times it in
one session for each mode and corner. Besides insertion and skew it now
holds the egress port registers to 5% of the clk_core period about their
mean, and in a fifth session the register and SRAM clock pins to 60 ps of
slew at TT. You run it on the clock stage with ``make check-clock
CLOCK_STAGE=4_cts CLOCK_PARASITICS=global_route``. On a
routed database it extracts the wires as before.

The check was first held against route-3: its clock stage's database
(cts-4) on the global routes read 472.9 ps and 201.7 ps at SS and 359.2 and
172.3 ps at FF, against 464.2, 216.5, 360.2 and 185.0 ps on the routed
wires, so the global routes stand within 15 ps of the routed figures for
clk_core. clk_fab read 315.6 ps there against 261.2 ps routed, most of it
the test mode slew of step 2, which the global-route stage removes.

The routed mode still reads route-3 as before (one session, full mode at
SS, on its routed database): 464.2 ps and 216.5 ps for clk_core, 261.2 ps
and 53.9 ps for clk_fab. There the check puts the egress port registers up
to 67.3 ps from their mean (``credit[2]``), where sign-off read 57.8 ps
(``egress_data[178]``), so the two do not take every register's arrival
alike, and the check was the stricter of the two on that database.

``make check-clock CLOCK_STAGE=4_cts CLOCK_PARASITICS=global_route`` on the
stage's database of cts-5e:

.. code-block:: text

   clock_tree: PASS, insertion delay, skew and port-register spread within the limits in both modes at SS and FF, clock-pin slew at TT
   check-clock: bad case: clock_tree: FAIL, clk_fab skew 274.1 ps is over 80 ps
   check-clock: the bad case failed as it must

Trials
------

Each trial ran the stage's script on place-7 with four threads and was
judged on global routes (``--global-route``). Figures are from the clock
mux output for clk_core and from the port for clk_fab. Both functional
modes read the same insertion and skew, so one column serves both. Setup is
the stage's own report after its repair (full mode, clk_core group, and the
design's total), hold the worst of the check's global-route sessions in full
mode. t1 and t2 ran the tree part of the script alone, with no setup repair.
cts-4 is route-3's clock stage as it was.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core SS (ps)
     - clk_core FF (ps)
     - clk_fab SS / FF (ps)
     - port spread SS / FF (ps)
     - clock-pin slew TT (ps)
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
   * - cts-4
     - tree builder's own tree, route-3
     - 472.9 / 201.7
     - 359.2 / 172.3
     - 315.6 / 61.5, 222.5 / 63.2
     - 60.6 / 65.6
     - not run (76.1 routed)
     - -140.1 / -16,499
     - -137.7 / -150.7
   * - t1
     - trunk to a central buffer, a buffer per region, stand-ins, clones on the leaf buffer's input
     - 441.2 / 114.2
     - 292.4 / 78.1
     - 319.4 / 61.6, 224.0 / 64.1
     - 54.6 / 52.3
     - not run
     - no repair
     - -109.3 / -90.2
   * - t2
     - t1 with a buffer for each leaf's clones and each SRAM
     - 388.3 / 107.5
     - 271.8 / 94.2
     - 324.4 / 62.2, 226.2 / 63.1
     - 71.2 / 70.3
     - not run
     - no repair
     - -111.8 / -90.4
   * - cts-5a
     - t2 with the test ports buffered, no centre or tap buffers, egress group east of the row, delay buffers from a global route
     - 345.8 / 110.6
     - 242.9 / 68.9
     - 267.9 / 62.1, 202.8 / 61.6
     - 12.2 / 8.9
     - 60.9 (a clone's pin)
     - -173.3 / -31,466
     - -66.0 / -78.2
   * - cts-5b
     - cts-5a with taps of 350 pins
     - 353.3 / 115.5
     - not run
     - 264.8 / 61.6, not run
     - 12.2 / not run
     - not run
     - -187.1 / -55,303
     - -64.8 / not run
   * - cts-5c
     - cts-5b with delay buffers at the centre and ahead of gate and SRAM buffers
     - 338.6 / 100.0
     - 232.3 / 64.6
     - 270.8 / 61.7, 205.8 / 63.2
     - 12.2 / 8.9
     - 47.9
     - -198.2 / -24,896
     - -68.3 / -80.1
   * - cts-5d
     - cts-5c with a gate tap buffer per tap
     - 340.3 / 92.5
     - 235.3 / 63.0
     - 270.4 / 64.5, 205.5 / 62.1
     - 12.0 / 8.7
     - 42.0
     - -236.4 / -19,561
     - -63.5 / -76.6
   * - cts-5e
     - cts-5d with every gap measured before any delay buffer goes in
     - 310.4 / 61.0
     - 221.1 / 46.3
     - 268.0 / 62.2, 202.8 / 60.8
     - 12.2 / 8.9
     - 48.0
     - -191.6 / -26,849
     - -65.8 / -77.6

In reduced mode the stage's report of cts-5e gives +201.5 ps for clk_core,
and the total of -367.5 ps there is clk_fab's (``ahb_hrdata``).

cts-5f added a second round of delay buffers, measured again after an
incremental global route. It stopped there:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's own global route keeps its overflow (ten rounds with
``-allow_congestion``), and the incremental pass does not accept it.

cts-5e is the stage's tree, and ``scripts/clock_tree.sh --global-route``
passes on it. It meets 350 ps and 80 ps for both clocks at SS and FF in both
modes on the global routes, the egress port registers stay within 12.2 ps of
their mean, and no register or SRAM clock pin passes 48.0 ps of slew at TT:

.. code-block:: text

   clock_tree: worst clock-pin slew 48.0 ps at u_core.u_context_array.present[137]$_SDFF_PN0_/CLK, 0 of 13294 pins over 60 ps
   clock_tree: PASS, insertion delay, skew and port-register spread within the limits in both modes at SS and FF, clock-pin slew at TT

``runs/clock_core_tree_regions.png`` draws the tree of cts-5e, a line from
each driver to each load as in the routed pictures: the trunk from the root
buffer east of the keep-out to the centre in channel 2, the branches from
the centre to each tap, and the subtrees below.

``make cts`` on commit 730fed3 took 966 s on four threads with its three
reports, and gave the same 70 delay buffers, the same repair (-135.9 ps in
the repair's own view) and the same reports as the trial. A run with the
router on one thread measured the same taps.

What the paths showed
---------------------

t1 hung 40 to 60 clones straight on the input net of their leaf buffer,
which then reached 190 ps of slew, so every clone got its own leaf-level
buffer in t2. The scan mux traces of t2 showed 340 ps of slew at both root
buffers, although the mux's own arc gives 18 ps:

.. code-block:: text

   u_scan_mux_core.u_mux/B2 dir input slew_max 7939.394043 arr_max_rise -INF
   u_scan_mux_core.u_mux/Y dir output slew_max 348.901459 arr_max_rise 102.613770
   A ^ -> Y ^ (u_clock_core_root) input_net_transition = 337.6, Delay = 67.2

The slew comes from test_mode on the mux's other leg. Buffering the test
ports in the clock stage (cts-5a) took about 50 ps off both trees, which is
also why clk_fab reads 268 ps here against 316 ps for cts-4.

In cts-5a and cts-5b the registers of each tap were on time, but a delay
buffer at the tap end drove the tree's first buffer and every gate buffer
of the tap (66 ps in one BUFx4), and the east taps carried up to seven gate
buffers on their first buffer. cts-5c moved the delay buffers to the centre,
cts-5d gave each tap's gate buffers a buffer of their own. Both still missed
the skew, because the script measured one group, put its delay buffers in,
and measured the next: every new buffer left its nets without the
global-route estimate, so later groups read early, and the north taps' gate
groups got three delay buffers each where they needed none. With all gaps
measured first (cts-5e) the spread fell from 92.5 to 61.0 ps at SS.

The stage's own setup report reads worse than cts-4 (-191.6 against -140.1
ps), while the global-route check reads -387.7 ps against -364.3 ps for
cts-4 and hold at FF improves from -150.7 to -77.6 ps. The report estimates
clock wires at the platform's 51 ohm/um, which makes the 100 um trunk and
branches far slower than their routes under the double rule, and in
cts-5a and cts-5c its worst paths ran between registers of different taps. The global-route stage repairs setup on the
routes.

What failed or went unchecked
-----------------------------

- No trial was routed in detail or signed off. The figures rest on global
  routes with ten congestion rounds and no pin access, which read within
  15 ps of route-3's extracted clk_core figures for cts-4.
- The resistance and capacitance of the double-width M6 wire in the budget
  are scaled from the minimum wire, not read from the extraction rules. The
  global router dropped the rule on no net in cts-5c and cts-5e (it did on
one branch of t1), and which layers
  the trunk and branches took was not read.
- cts-4's clock-pin slew at TT on global routes was not run. For cts-5a the
  check still counted clock-gate pins, and its worst pin was a clone's.
- Nine gate or SRAM groups come late by more than half a delay step, and the
  script gives them nothing. They are inside the skew above.
- Setup after the stage's repair is worse than cts-4 in the stage's own
  report, for the reason above, and was not followed through the global
  route stage.
- cts-5f ran the same commands as cts-5e up to its first measurement, yet
  read the taps up to 7 ps apart (east_0 at 383.3 against 390.0 ps) and
  planned 66 delay buffers instead of 70. The cause was not found. The three
  other runs of that point matched to the last digit.
- The delay buffers (70 in cts-5e) are lined up on the global routes of the
  clock stage. The global-route stage's repairs move cells again, and the
  routed tree was not measured.
