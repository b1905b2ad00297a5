# Quilotoa-RAB global route

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/4_cts.odb
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2

# Route globally
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold on the routed estimate
# The egress outputs' hold checks are left out here for the reason given in
# the clock script. Sign-off times them one corner at a time.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
set_false_path -hold -to [get_ports {egress_valid egress_data* egress_ctx* egress_seq* egress_pair egress_beat* egress_eop*}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair antennas with margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

report_design_area
write_guides $build_dir/5_1_route.guide
flow_write $build_dir/5_1_grt.odb
