Placement of the full RTL
=========================

These runs took the full RTL through synthesis, floorplan, power grid, scan
swap, global placement, scan stitch, repair and detailed placement. The
worst setup slack is at SS with ideal clocks, from the reports of each mode
that the place stage writes. Hold is not judged before the clock tree.

Constraints
-----------

The first reading of the SDC in OpenROAD reported every register twice:

.. code-block:: text

   Warning: There are 11886 register/latch pins with multiple clocks.

OpenSTA does not see that a low select closes a leg of the AO22 scan clock
mux, so scan_clk reached every register in the functional modes, and pll_hi
went on past the clock mux output beside clk_core. A clock stopped with
``set_sense`` still counted as a second clock in ``check_setup``. The SDC now
disables the unused leg of both scan muxes in each mode, and stops the PLL
clocks at ``u_clock_mux.u_or/Y``, where clk_core is generated.

In shift mode the reset ports had the 2 ns budget and also the crossing bound
into the PLL legs, so the bound could not be met:

.. code-block:: text

   shift    path_delay       -1382.7 u_clock_mux.stage_lo$_DFF_PN0_/RESETN

The tester holds both resets released while the chains shift, so shift mode
now sets them by case analysis. The early sign-off run on the stitched
database then found scan inputs timed against scan_clk into clk_fab and
clk_core registers, which it counts as crossings without a bound. Each scan
port is now given the clock of its own chain in the functional modes, and is
false there with its reason.

Floorplan
---------

``tapcell`` did not cut the rows under the keep-out's placement blockage, so
taps stood inside it. The floorplan now rebuilds every row below the bank row
from the keep-out's east edge. Before that change the short row along the
keep-out's top edge in channel 0 kept a rail without vias:

.. code-block:: text

   [ERROR PSM-0069] Check connectivity failed on VDD.

The buffers that placement adds had no supply connection until the place
stage ran ``global_connect`` (18,516 supply pins without a net in the
floorplan check).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - clk_core full (ps)
     - clk_fab (ps)
     - clk_core reduced (ps)
     - TNS full (ps)
     - change
   * - place-0
     - -229.8
     - -7.5
     - +201.6
     - -62,700
     - first full RTL
   * - place-2
     - -147.8
     - +11.8
     - +259.8
     - see the trial placement record
     - context array and dispatch updated in the RTL
   * - place-3
     - -114.6
     - -11.9
     - +253.7
     - -7,836
     - clock muxes fixed at the keep-out corner, rows cut

The stage goal is 5% of each period (clk_core full -44 ps, clk_fab -56 ps,
reduced -67 ps). clk_fab and reduced mode meet it. Full-rate clk_core misses it
at 348 endpoints in place-3. The rest of place-3:

.. code-block:: text

   full     egress_clk        168.4 egress_valid
   full     path_delay         68.0 u_read_bridge.captured[7]$_DFFE_PP_/D
   full     asynchronous      313.5 u_clock_mux.enable_hi$_DFF_NN0_/RESETN
   shift    scan_clk         2420.0 ahb_hrdata[1]

Setup repair at placement
-------------------------

Place-4 added ``repair_timing -setup`` with ideal clocks after the slew and
load repair, limited to VT swaps, sizing, pin swaps and buffering, with the
total repaired at the worst quarter of the endpoints. Cloning and load
splitting were left out: in the clock stage's repair, a pass with them had not
ended after 35 minutes. Place-5 is the same flow on the RTL with the slot-claim
fix and the bank turns by cell (see the slot claim record), and with the PLL
clocks stopped at the scan mux rather than at the mux output.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core full (ps)
     - clk_fab (ps)
     - clk_core reduced (ps)
     - TNS full (ps)
     - stage time (s)
   * - place-3
     - -114.6
     - -11.9
     - +253.7
     - -7,836
     - 915
   * - place-4
     - -1.6
     - -11.9
     - +253.7
     - not recorded
     - 1,106
   * - place-5
     - -34.0
     - +9.1
     - +275.4
     - -177
     - 1,118

Every clock of place-5 is within 5% of its period (clk_core full -44 ps,
clk_fab -56 ps, reduced -67 ps), and ``signoff run --early`` passes on it
(sdc, constrained, exceptions, placement). The long paths below were read
on place-3 and still end the worst paths of place-5 before repair.

Long paths
----------

The failing paths in place-3 fall into these groups. Levels count every cell
between the registers, buffers included.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - levels
     - slack (ps)
   * - ``u_core.check_ctx`` (X1 check request)
     - ``u_write_xbar.x1_valid``, ``accept_valid``, ``duplicate_drop``,
       ``window_drop``, ``open_keep``
     - 21 to 24, 8 to 10 of them buffers
     - -83 to -115
   * - ``u_core.arrival_slot`` (arrival events)
     - ``u_dispatch.age``, ``next_bank0/1``, ``next_seq``, ``last_ctx``,
       ``next_pair``, ``next_valid``, ``ready_one``, ``ready_two``,
       ``issue_seq``, ``eop_slot``, ``eop_ctx``
     - 26 to 29
     - -19 to -54
   * - ``u_core.arrival_slot``
     - ``u_context_array.frontier``
     - 20
     - -28.5
   * - ``u_core.eop_ctx``
     - ``u_dispatch.sent_meta``
     - 18
     - -3.8
   * - ``u_regs.data_address``
     - ``ahb_hrdata`` port (clk_fab)
     - 8
     - -11.9

The first two groups need a shorter path in the RTL: the window and duplicate
check after the X1 lookup, and the arrival events that feed the scheduler in
the same cycle. The buffers on the X1 check path come from the distance
between the X1 registers in the north strip and the context array in the
south.

Not checked
-----------

Hold, clock insertion delay and skew, routing congestion and the drop check
wait for the clock tree and routing. The SRAM has a typical view only, so
every path through it is an estimate with a 10% derate.
