# Quilotoa-RAB global route and repair on the routes

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Resolve one mode's constraints in a session of its own
# The port budgets take a reference register from the clock arrivals, by a
# helper that works in one mode only.
set input $build_dir/5_1_setup.odb
set sdc_pattern $build_dir/5_1_grt_%s.sdc
# The scene repair's own exceptions go into these files: set_mode does not
# scope a later SDC command to its mode (a false path set after set_mode
# full changed only the last mode read, in a trial on grt-5's database).
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set written [format $sdc_pattern $mode]
  flow_resolve_sdc $input $mode $written
  set channel [open $written a]
  puts $channel "\n# Scene repair only, added by flow/quilotoa_rab/global_route.tcl"
  # Free test_mode in shift
  # Shift holds test_mode high, which holds every clock gate's SE high; the
  # timer then passes no clock edge through the gates and leaves their
  # registers out of the hold repair, while sign-off times them. Shift's
  # clock muxes are set by disabled arcs, not by test_mode, and both resets
  # stay held released.
  if {$mode eq "shift"} {
    puts $channel {unset_case_analysis [get_ports test_mode]}
  }
  # Leave port paths out of the hold repair
  # With several scenes loaded, the reference registers' arrivals behind the
  # port budgets mix the corners (grt-5: egress outputs read 110 to 135 ps
  # short of hold, met in one corner alone). The port-hold sessions after
  # the scene session repair them one corner and one mode at a time.
  puts $channel {set_false_path -hold -from [all_inputs -no_clocks]}
  puts $channel {set_false_path -hold -to [all_outputs]}
  # Leave the forwarded clock's checks out of the repair
  # egress_clk's latency mixes the corners in the same way (grt-4). The
  # reports and sign-off time them one corner a session.
  puts $channel {set_false_path -to [get_clocks egress_clk]}
  puts $channel {set_false_path -from [get_clocks egress_clk]}
  close $channel
  exit
}


# Repair slew and load after the hold buffers
# The hold and port sessions add buffers after the last design repair, and
# route-5's sign-off read slew over 320 ps at 415 pins at SS, the worst on
# hold buffers' inputs. The repair runs on fresh routes, one corner loaded.
if {[info exists ::env(PHASE)] && $::env(PHASE) eq "design"} {
  flow_open_corner $build_dir/5_1_hold.odb slow
  flow_set_rc
  set ::clock_tree_built 1
  flow_read_sdc full
  set_dont_use [get_lib_cells $repair_dont_use]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware
  estimate_parasitics -global_routing
  set count [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_wire_length -verbose
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "scenes: %-12s %-10s max %8.1f min %8.1f, %d cells added" "design repair" ss_full \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[llength [[ord::get_db_block] getInsts]] - $count}]]
  flow_write $build_dir/5_1_design.odb
  exit
}

# Route afresh after the design repair, repair antennas
# Run last, one corner and one mode loaded, for the detailed route's guides.
if {[info exists ::env(PHASE)] && $::env(PHASE) eq "final"} {
  flow_open_corner $build_dir/5_1_design.odb slow
  flow_set_rc
  set ::clock_tree_built 1
  flow_read_sdc full
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
    -congestion_report_file $build_dir/reports/5_1_congestion_final.rpt
  estimate_parasitics -global_routing
  puts [format "scenes: %-12s %-10s max %8.1f" "final route" ss_full \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  # Repair antennas with margin
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
  write_guides $build_dir/5_1_route.guide
  flow_write $build_dir/5_1_grt.odb
  exit
}

# Open the setup repair's database with a scene for each mode at SS and FF
# Sign-off holds hold in every mode at both corners, so the hold repair
# sees all six scenes at once, on the stage's own global route (closure
# record, hold-3). Each scene has one corner's views, so no generated clock
# mixes two corners.
set scenes {ss_full ss_reduced ss_shift ff_full ff_reduced ff_shift}
flow_open_scenes $input $scenes $sdc_pattern
flow_set_rc
set_dont_use [get_lib_cells $repair_dont_use]
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  global start scenes
  puts "grt: $name done at [expr {[clock seconds] - $start}] s"
  flow_report_scenes $scenes $name
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route afresh
# The incremental pass that ended the setup repair leaves poor routes
# (grt-7: -120.4 ps in full at SS on them, -46.0 ps routed afresh).
global_route -congestion_iterations 30 -allow_congestion -resistance_aware
estimate_parasitics -global_routing
step_done "global route after setup repair"
global_route -start_incremental

# Repair hold in every scene, with margin
# The repair is bounded by buffers, since its iteration cap did not stop it
# in grt-4 (3,230 iterations, 4,510 buffers). grt-5 stopped at its bound of
# 3% (2,705 buffers) with 2,412 endpoints still short at FF in one corner,
# most of them FIFO entries behind their gates and SRAM write data. grt-8's
# repair found 3,839 endpoints short; its TNS fell to -479.6 ps by about
# 1,700 buffers and then stayed flat while it added buffers at about 9 s an
# iteration, so the bound is 2%. The port and SRAM-input sessions after it
# take up what it leaves at their endpoints.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 \
    -verbose} message]} {
  puts "grt: hold repair stopped: $message"
}
step_done "hold repair"

# Legalize and route the changes
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_eco.rpt
estimate_parasitics -global_routing
step_done "incremental route"
report_design_area
flow_write $build_dir/5_1_hold.odb
