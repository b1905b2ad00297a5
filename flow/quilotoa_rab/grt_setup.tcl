# Quilotoa-RAB global route with design and setup repair in one corner

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)
set input $build_dir/5_0_test_ports.odb

# Route and repair setup in one corner and one mode
# Only full at SS misses setup after the global route (grt-6: -65.5 ps,
# reduced +42.0, every other scene over +230), so setup is repaired with
# that one scene loaded. grt-6 repaired it over all six scenes at about
# 21 s an iteration and had not ended after 305 iterations.
flow_open_corner $input slow
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_dont_use [get_lib_cells $repair_dont_use]
set block [ord::get_db_block]
file mkdir $build_dir/reports
set start [clock seconds]
proc step_done {name} {
  global start
  puts "grt: $name done at [expr {[clock seconds] - $start}] s"
  puts [format "scenes: %-12s %-10s max %8.1f" $name ss_full \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally
# M2 takes the stock derating of the other layers, and routing goes on
# with what overflow is left, for the repair and the incremental pass to
# settle. Layers are assigned by resistance: grt-5's routes put long
# critical nets on M2 and M3 (46 and 36 ohm/um against 12 on M6 and M7,
# which carried 12% of the demand), and full read -309.5 ps at SS before
# any repair. On the same database with resistance-aware assignment it
# read -52.4 ps, 627 endpoints failing against 1,704 (global-route trial,
# closure record).
pin_access
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
step_done "global route"

# Repair slew, load and wire length on the routes
# Route-3's extracted wires came out slower than this estimate, and 304
# pins on 58 to 118 um placement-buffer nets missed 320 ps of slew at SS.
# The margins and the wire cap keep that much in hand. Slew and load are
# worst at SS, the corner loaded here.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_wire_length
step_done "design repair"

# Repair setup
# Threshold flavours are swapped first; cloning and load splitting are
# left out, since they had not ended a pass after 35 minutes.
repair_timing -setup -skip_last_gasp -sequence $setup_repair_moves -repair_tns 25 \
  -max_iterations 200 -verbose
step_done "setup repair"

# Legalize and route the changes
# The routes that the incremental pass leaves are poor: on grt-7's database
# full read -120.4 ps at SS (TNS -45.1 ns) on them, and -46.0 ps (TNS
# -7.5 ns) once routed afresh. The next stage routes afresh.
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
step_done "incremental route"
write_guides $build_dir/5_1_route.guide
flow_write $build_dir/5_1_setup.odb
