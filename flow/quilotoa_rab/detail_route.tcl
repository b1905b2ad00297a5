# Quilotoa-RAB detailed route

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/5_1_grt.odb
flow_set_rc
read_guides $build_dir/5_1_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route every non-default rule at single width
# The kit forbids widths at even multiples of the minimum on M4 to M7
# (M4.W.3 to M7.W.3). The tree script creates its trunk rule at single
# width; any wider layer rule is taken to single width here and printed.
set tech [ord::get_db_tech]
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] != [$layer getWidth]} {
      puts "detail_route: rule [$rule getName] on [$layer getName]: width [$layer_rule getWidth] to [$layer getWidth]"
      $layer_rule setWidth [$layer getWidth]
    }
  }
}

# Route in detail
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -or_seed 1 -verbose 1 -drc_report_iter_step 5

# Check antennas on the wires
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

flow_write $build_dir/5_2_route.odb
