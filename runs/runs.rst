Runs
====

Each row is one flow run on the full design. Slack is the worst setup slack
of clk_core in ``full`` mode at SS, from the flow's own report, with ideal
clocks up to placement. Overflow and DRC are blank until routing runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - place-0
     - first full RTL, flow before the Makefile
     - placement
     - -229.8
     - -62,700
     - not checked
     - 
     - 
     - 9,152 at synthesis
   * - place-1
     - RTL of a28f2ee, flow before 4bbdadc
     - placement
     - -175.8
     - not recorded
     - not checked
     - 
     - 
     - 8,779 at synthesis
   * - place-2
     - 56ce609 RTL, 4bbdadc flow
     - placement
     - -147.8
     - see record
     - not checked
     - 
     - 
     - 9,956 placed
   * - place-3
     - 56ce609 RTL, clock muxes fixed at the keep-out corner
     - placement
     - -114.6
     - -7,836
     - not checked
     - 
     - 
     - 9,941 placed
   * - cts-1
     - place-3 database, first clock tree
     - clock tree
     - -37.1
     - -2,247
     - -164.9
     - 
     - 
     - 23,101 design area
   * - place-4
     - 56ce609 RTL, setup repair at placement
     - placement
     - -1.6
     - not recorded
     - not checked
     -
     -
     - not recorded
   * - place-5
     - 351731c RTL, 9b1c8e7 flow
     - placement
     - -34.0
     - -177
     - not checked
     -
     -
     - 21,463 design area
   * - cts-2
     - place-5 database, 9b1c8e7 flow
     - clock tree
     - -84.3
     - -8,528
     - -228.6
     -
     -
     - 21,999 design area
   * - grt-1
     - cts-2 database, 9b1c8e7 flow
     - global route
     - -564.3
     - -299,660
     - -244.1
     - 0
     -
     - 22,230 design area
   * - route-1
     - grt-1 database, 12 threads
     - GDS and whole sign-off
     - -548.5
     - -324,621
     - -249.6
     - 0
     - 0 (router), sign-off drc PASS
     - 10,840 cells (sign-off)
   * - place-6
     - 0530cff RTL and flow (registered read path)
     - placement
     - -96.0
     - -1,068
     - -12.5
     -
     -
     - 22,294 design area
   * - cts-3
     - place-6 database, cloned clock gates
     - clock tree
     - -187.5
     - -35,437
     - -163.6
     -
     -
     - 22,569 design area
   * - grt-2
     - cts-3 database, repair on the global routes at SS
     - global route
     - -201.0
     - -89,193
     - -73.8 at SS (-131.4 both corners)
     - 0
     -
     - 23,226 design area
   * - route-2
     - grt-2 database, 12 threads, no ECO
     - GDS and whole sign-off
     - -216.3 (sign-off)
     - not recorded
     - -131.0 (shift, SS), -92.8 (FF)
     - 0
     - 0 (router), sign-off drc PASS
     - 11,836 cells (check-floorplan), 61.8% of the core less the keep-out
   * - place-7
     - 0530cff RTL and flow, rebuilt on a new machine
     - placement
     - -96.0
     - -1,068
     - -12.5
     -
     -
     - same as place-6
   * - cts-4
     - place-7 database, 5d0e777 clock stage
     - clock tree
     - -140.1
     - -16,499
     - -170.3 (both corners)
     -
     -
     - 22,663 design area, 56%
   * - grt-3
     - cts-4 database, 0530cff global-route stage, 8 threads
     - global route
     - -209.2
     - -90,190
     - -74.0 at SS (-129.8 both corners)
     - 0
     -
     - 23,278 design area, 57%
   * - route-3
     - grt-3 database, 12 threads, d2c2f62 final stage
     - GDS and whole sign-off
     - -237.4 (sign-off)
     - -117,855 (flow report)
     - -67.5 (full, SS), -122.8 (FF), -95.7 (shift, SS)
     - 0
     - 0 (router), sign-off drc PASS
     - 11,887 um2 cells (check-floorplan), 61.9% of the core less the keep-out
   * - hold-3
     - grt-3 database, hold stage trial (not routed), 4 threads
     - global route
     - -421.2 on its fresh global route
     -
     - -126.2 before repair, stopped by hand at -104.8
     - 0
     -
     - +2.2% when stopped
   * - vt-1
     - route-3 database, 0735141 eco-vt stage (worst endpoint), 4 threads
     - GDS, flow report
     - -149.1 (flow report)
     - -28,842 (flow report)
     - -124.8 (both corners)
     - 0
     - 0, no wire changed
     - 1,065 flavour swaps, SLVT 16.3%
   * - cts-5e
     - place-7 database, clock stage with the designed clk_core top, 4 threads
     - clock tree
     - -191.6
     - -26,849
     - -158.5 (both corners); -65.8 at SS, -77.6 at FF on global routes
     -
     -
     - 22,978 design area, 56%
   * - place-8
     - d7011b3 RTL (read bridge), 30ab37f flow (flavour swaps, repair margins), 4 threads
     - placement
     - -34.5
     - -1,391
     - -12.3
     -
     -
     - 22,496 design area, 55%; SLVT 13.9%
   * - place-9
     - ce2ebf9 RTL (registered first-beat lookup, release_full flop), 8 threads
     - placement
     - -8.3
     - -114
     - -12.2
     -
     -
     - 22,632 design area, 56%; SLVT 14.9%
   * - cts-6
     - place-9 database, 730fed3 clock stage, 8 threads
     - clock tree
     - -83.5
     - -21,362
     - -158.6 (both corners); -54.3 at SS, -68.6 at FF on global routes
     -
     -
     - see the closure record
   * - grt-4
     - cts-6 database, 6dbcc6c global-route stage (six scenes), 8 threads
     - global route; hold repair stopped by hand, no database
     - -103.4 after setup repair (scenes)
     - 
     - -110.3 (scenes) after 3,620 hold iterations
     - 0 after the global route
     -
     - +1.8% from 4,919 hold buffers when stopped
   * - grt-5
     - cts-6 database, 11be83f global-route stage, 8 threads
     - global route (105 minutes); its detailed route was stopped with the
       session, unfinished
     - -121.8 (stage report)
     - -24,326
     - -115.0 (full, both corners), -80.8 (full at FF, one corner),
       -86.2 (shift)
     - 0 after the global route
     -
     - 23,905 design area, 59%
   * - place-10
     - RTL of 38f55fb (entry gates from registers), flow of 38f55fb, 6 threads
     - placement
     - -46.8
     - -2,281
     - not checked
     -
     -
     - 22,686 design area, 56%
   * - place-11
     - 431afe6 (second setup repair after legalization), 6 threads
     - placement
     - -4.9
     - -21
     - not checked
     -
     -
     - 22,692 design area, 56%
   * - cts-7
     - place-11 database, 431afe6, 8 threads
     - clock trees; ``make check-clock`` on global routes
     - -54.5 (stage report, one corner)
     -
     - not checked
     -
     -
     - 23,414 design area, 58%
   * - grt-6
     - cts-7 database, e00a3b7 global-route stage, 8 threads (a first start
       on 431afe6 was stopped after its global route, -67.7)
     - global route; stopped by hand in setup repair, no database
     - -65.5 after the global route (scenes); -40.1 when setup repair was
       stopped at its 305th iteration
     -
     - -63.9 (scenes, SRAM chip enable) before hold repair
     - 0 after the global route
     -
     - 
   * - grt-7
     - cts-7 database, global-route stage of 217a62d (setup repair with one
       corner loaded, fresh global routes after the incremental passes),
       8 threads
     - global route with design, setup and hold repair
     - -41.8 (stage report, one corner)
     - -6,315
     - -44.5 at FF (SRAM chip enable), 402 endpoints at FF and 11 at SS
     - 28 units in 15 GCells
     -
     - 24,026 design area, 59%, before the port sessions
   * - route-5
     - grt-7 database, detailed route of 5138a53 (the trunk's double width
       on M6 and M7 only), 12 threads; a first start on 217a62d was stopped
       at its 20th iteration with 204 RECTONLY violations on the trunk nets
     - detailed route (37 minutes), threshold-voltage ECO (1,618 swaps),
       final stage; ``make check-clock`` on the routed database
     - -74.2 before the ECO (``make check-clock``); -15.9 after it (final
       stage report, TNS -0.29 ns); ``reduced`` +306.1
     -
     - -20.6 at SS, -42.2 at FF (``make check-clock`` before the ECO;
       final stage report: -42.2 at FF)
     -
     - 0; no antenna violation
     - 997,532 um of wire; 64.5% of the core less the keep-out
   * - place-12
     - RTL of 503f4ba (registered partner match), flow of e00a3b7, 6 threads
     - placement
     - -1.5
     - -3
     - not checked
     -
     -
     - not kept
   * - place-13
     - RTL of 4ca7612 (grant applied after its register), flow of e00a3b7,
       6 threads
     - placement
     - -3.1
     - -12
     - not checked
     -
     -
     - 23,240 design area, 57%
   * - place-14
     - bbe3415 (bank data from the plane pick), flow of e00a3b7, 6 threads
     - placement
     - -4.3
     - -10
     - not checked
     -
     -
     - 23,251 design area, 57%
   * - place-15
     - RTL of f2d1a09 (synchronous rate select clear, FIFO pops and pushes
       stopped by core_ready), SRAM views scaled to SS and FF, 8 threads
     - placement
     - -3.0
     - -6
     - -0.4 at FF
     -
     -
     - 23,339 design area, 57%
   * - cts-8
     - place-15 database, clock stage unchanged
     - clock tree
     - -59.3
     - -3,960
     - -151.1 at FF
     -
     -
     - 24,086 design area, 59%
   * - grt-8, first start
     - cts-8 database, global-route stage of da90cf6 (SRAM inputs in the
       port sessions, design repair after them), six-scene hold bound 6%
     - stopped in the six-scene hold repair, its TNS flat at -479.6 ps
       after about 1,700 buffers
     - -11.8 (six scenes, fresh route, before hold repair)
     -
     - -61.9 at SS, -54.2 at FF before hold repair
     -
     -
     - not kept
   * - grt-8
     - cts-8 database, global-route stage of 1e51fb3 (six-scene hold bound
       2%)
     - six-scene hold repair (1,879 buffers, ended at its bound), port and
       SRAM-input sessions (3,829 cells), design repair (254 buffers),
       last fresh route and antenna repair (run by hand on the design
       session's database, same inputs)
     - -11.8 (six scenes, after hold repair); -17.0 after design repair
       (one corner); -13.8 on the last fresh route
     -
     - -32.0 at SS, -40.0 at FF, a scan hop across taps
     -
     -
     - 24,379 design area, 60%

   * - route-6
     - grt-8 database, detailed route, threshold-voltage ECO (1,236 swaps)
       and final stage of 85cf7c0
     - final database, whole ``signoff run --record`` (SIGNOFF FAIL)
     - -43.0 routed (both corners loaded), -33.3 at sign-off
     - -308
     - -35.3 at SS, -43.7 at FF (sign-off)
     - 
     - 0 router violations; sign-off drc 19 markers of M6.W.3
     - 13,309 cell area (sign-off), 60.7%

   * - route-7
     - grt-8 database, detailed route with the trunk rule at single width,
       threshold-voltage ECO (1,198 swaps) and final stage of 43a3ac3
     - final database, whole ``signoff run --record`` (SIGNOFF OPEN)
     - -42.9 routed (both corners loaded), -32.2 at sign-off
     - -237
     - -33.7 at SS, -42.6 at FF (sign-off)
     - 
     - 0 router violations; sign-off drc passed
     - 13,309 cell area (sign-off)
   * - route-7 hold ECO
     - route-7's VT database, hold ECO (665 buffers at 615 endpoints),
       whole block routed again, final stage of 14002c5
     - final database, whole ``signoff run --record`` (SIGNOFF FAIL), not
       the final database
     - -29.2 at sign-off
     - -392
     - -10.5 at FF, met at SS and TT (sign-off)
     - 
     - 0 router violations; sign-off drc 6 rules (28,919 V1.M2.EN.2), lvs
       12 M2 pieces missing from the GDS
     - 
   * - route-7 eco-1
     - route-7's VT database, design repair on the extracted wires, setup
       repair by sizing, 1,171 hold buffers, whole block routed again;
       final stage of 87a3fda
     - whole ``signoff run --record`` (SIGNOFF OPEN), not the final
       database
     - -15.3 at sign-off
     - -82
     - -5.7 at TT, -9.6 at FF, met at SS (sign-off)
     - 
     - 0 router violations; sign-off drc and lvs passed
     - 13,407 cell area (sign-off)
   * - route-7 eco-2
     - eco-1's database, setup repair by sizing, 162 hold buffers, 619
       changed nets routed, every other wire kept; final stage of 8797e98
     - final database, whole ``signoff run --record`` (SIGNOFF OPEN)
     - -14.0 at sign-off
     - -56
     - met at SS and TT, -8.6 at FF in ``shift`` only (sign-off)
     - 
     - 0 router violations; sign-off drc and lvs passed
     - 13,420 cell area (sign-off)
   * - route-7 eco-2 trial round
     - eco-1's database, second round of 8098ad0 outside the build
       (``repair_design``, ``shift`` lists with test_mode free), 933 nets
       routed; final stage
     - ``signoff run --only slack,electrical,clocks``, not recorded; not
       the final database
     - -14.7 at sign-off
     - -58
     - met at SS, TT and FF in every mode (sign-off)
     -
     - 0 router violations; slew over 320 ps at 24 pins at SS
     -
   * - cts-9
     - place-15 database, clock stage of fee6287 (trunk rule at single
       width, taps timed on a 30-round resistance-aware global route, eight
       gates a gate buffer, clones of 12)
     - clock tree
     - -51.2
     - -2,450
     - -157.3
     -
     -
     - 24,155 design area, 59%
   * - grt-9
     - cts-9 database, global-route stage of 1e51fb3
     - global route
     - -7.3 (last route)
     - -83
     - -15.4 (stage report); -2.7 at SS, -16.8 at FF after the six-scene
       repair
     -
     -
     - 24,434 design area, 60%
   * - route-8
     - grt-9 database, detailed route, VT ECO (1,002 swaps), first ECO
       round of f3ef5ee (137 drivers upsized, 2,329 hold buffers, whole
       block routed again), second round of 2886410 (75 drivers upsized,
       100 cells resized, 201 hold buffers, whole block routed again);
       final stage; whole ``signoff run --record`` on 38d0c6f (SIGNOFF
       OPEN)
     - final database
     - -15.4 at sign-off (final stage report -15.4)
     - -44
     - met at SS, TT and FF in every mode, worst +1.0 at FF (sign-off)
     - 
     - 0 router violations (route and both ECO rounds); sign-off drc and
       lvs passed; slew over 320 ps at 5 pins at SS, 29 at FF
     - 13,518 cell area (sign-off)

The record of place-2 is in the trial placement record. Place-0 and place-3,
with the fixes to the constraints and the floorplan between them, are in the
placement record, with place-4 and place-5. cts-1 has a record of its own, and
cts-2 is in the clock tree record. grt-1 and route-1 are in the routing
record. place-6 to route-2, and cts-4 to route-3 with hold-3 and vt-1, are in the
closure record, and the clock trials before cts-3 in the clock trial record.
cts-5e and its trials are in the clk_core tree record, place-8 to grt-5 in the
closure record's fourth pass, place-10 to grt-6 in its fifth, place-12
to place-14 in its sixth, grt-7 and route-5 in its seventh, and place-15
to grt-8 in its eighth, route-7 and its hold ECO in its ninth,
route-7's two ECO rounds in its tenth, and the trial round, cts-9 and
route-8 in its eleventh and twelfth.
Design area is OpenROAD's, with the SRAMs.
