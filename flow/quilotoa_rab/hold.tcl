# Quilotoa-RAB hold repair in every mode at SS and FF, on the global routes

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Open with a scene for each mode and corner that sign-off holds hold in
# The global-route stage repairs setup and hold in full mode at SS only.
# Sign-off holds hold in every mode at SS and FF; route-2 missed it in shift
# at SS (-131.0 ps) and in full at FF (-92.8 ps), which no repair had seen.
# Setup at SS in both functional modes stays in view, so that no hold
# buffer is bought with setup.
set scenes {ss_full ss_reduced ss_shift ff_full ff_reduced ff_shift}
set input $build_dir/[expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "5_1_grt"}].odb
set sdc_pattern $build_dir/5_1_hold_%s.sdc
if {[info exists ::env(MODE)]} {
  flow_resolve_sdc $input $::env(MODE) [format $sdc_pattern $::env(MODE)]
  exit
}
flow_open_scenes $input $scenes $sdc_pattern
flow_set_rc
set_dont_use [get_lib_cells $repair_dont_use]

# Free test_mode in shift
# Shift holds test_mode high, which holds every clock gate's SE high; the
# timer then passes no clock edge through the gates and leaves their
# registers out of the hold repair, while sign-off times them. Shift's
# clock muxes are set by disabled arcs, not by test_mode, and both resets
# stay held released.
set_mode shift
unset_case_analysis [get_ports test_mode]

# Route globally as the global-route stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build_dir/reports/5_1_hold_congestion.rpt
estimate_parasitics -global_routing
flow_report_scenes $scenes before
report_design_area

# Repair hold in every scene at once, with the stage's margin
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose} message]} {
  puts "hold: repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_hold_congestion_eco.rpt
estimate_parasitics -global_routing
flow_report_scenes $scenes after
report_design_area

# Repair antennas with margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_hold_antennas.rpt

write_guides $build_dir/5_1_hold_route.guide
flow_write $build_dir/5_1_hold.odb
