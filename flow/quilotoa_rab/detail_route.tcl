# Quilotoa-RAB detailed route

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/5_1_grt.odb
flow_set_rc
read_guides $build_dir/5_1_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the clock trunk's double width on M6 and M7 only
# M4 and M5 allow rectangles only (RECTONLY), and a double-width wire there
# meets the narrow vias down to the pins in notched shapes: route-5's first
# detailed route still held 204 such violations on the 21 trunk and branch
# nets after 20 iterations, and nothing else. Double spacing stays.
set tech [ord::get_db_tech]
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule ne "NULL"} {
  foreach name {M4 M5} {
    set layer [$tech findLayer $name]
    [$rule getLayerRule $layer] setWidth [$layer getWidth]
  }
}

# Route in detail
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -or_seed 1 -verbose 1 -drc_report_iter_step 5

# Check antennas on the wires
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

flow_write $build_dir/5_2_route.odb
