# Quilotoa-RAB global route and repair on the routes

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Load the slow corner only
# Setup is judged at SS alone. With both corners loaded, egress_clk took a
# latency that mixed them and its checks read 100 to 190 ps short, so they
# had to be left out of the repair. With one corner they stay in. Hold at FF
# is repaired on the routed database by the ECO stage.
flow_open_corner $build_dir/4_cts.odb slow
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]
set block [ord::get_db_block]
file mkdir $build_dir/reports
set start [clock seconds]
proc step_done {name} {
  global start
  puts "grt: $name done at [expr {[clock seconds] - $start}] s"
  report_worst_slack -max
  report_worst_slack -min
}

# Buffer the scan enable and the test mode
# Every mode holds both by case analysis, so the repairs never saw their
# loads (11,940 on scan_en, every clock gate's SE on test_mode). They are
# freed for this one repair and held again.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement
global_connect
step_done "test port buffering"

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally
# M2 takes the stock derating of the other layers, and routing goes on with
# what overflow is left, for the repair and the incremental pass to settle.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
step_done "global route"

# Repair on the global routes
# Long wires and slew first, then setup at SS, then hold at SS with margin.
# The setup repair keeps the move list and cap of the clock stage, since
# cloning and load splitting had not ended a pass after 35 minutes.
global_route -start_incremental
repair_design
step_done "design repair"
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 25 \
  -max_iterations 300 -verbose
step_done "setup repair"
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
  puts "grt: hold repair stopped: $message"
}
step_done "hold repair"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_eco.rpt
estimate_parasitics -global_routing
step_done "incremental route"
report_tns
report_checks -path_delay max -group_path_count 3 -format end

# Repair antennas with margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

report_design_area
write_guides $build_dir/5_1_route.guide
flow_write $build_dir/5_1_grt.odb
