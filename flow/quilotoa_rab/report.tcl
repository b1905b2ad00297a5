# Quilotoa-RAB timing report of one stage and mode

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
flow_open_corner $build_dir/$stage.odb $corner
flow_set_rc
if {$stage in {4_cts 5_1_grt 6_final}} {
  set ::clock_tree_built 1
}
flow_read_sdc $mode
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_mode $stage $mode $corner
