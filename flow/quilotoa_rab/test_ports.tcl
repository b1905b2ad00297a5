# Quilotoa-RAB scan enable and test mode buffering

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open_corner $build_dir/4_cts.odb slow
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]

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
report_design_area
flow_write $build_dir/5_0_test_ports.odb
