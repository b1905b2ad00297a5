# Quilotoa-RAB detailed route

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/5_1_grt.odb
flow_set_rc
read_guides $build_dir/5_1_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -or_seed 1 -verbose 1 -drc_report_iter_step 5

# Check antennas on the wires
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

flow_write $build_dir/5_2_route.odb
