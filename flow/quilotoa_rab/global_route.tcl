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

# Buffer the scan enable
# Every mode holds scan_en by case analysis, so the repairs never saw its
# 11,940 loads. It is freed for this one repair and held again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally
# The first run, with M2 derated by half, still overflowed after 20 of 50
# extra iterations (25 minutes). M2 now takes the stock derating of the other
# layers, and routing goes on with what overflow is left, for the detailed
# router to settle.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt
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
