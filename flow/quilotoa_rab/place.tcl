# Quilotoa-RAB placement

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/2_floorplan.odb
flow_set_rc
flow_read_sdc full
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  global start
  puts "place: $name done at [expr {[clock seconds] - $start}] s"
}

# Keep the platform's banned cells out of repair
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place roughly to order the chains
global_placement -skip_nesterov_place -density $place_density
scan_stitch $block $scan_chains_per_domain $build_dir/scan_chains.txt $build_dir/scan_order.txt
step_done "rough placement and scan stitch"

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
step_done "global placement"

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_wire_length
step_done "repair"

# Repair setup with ideal clocks
# Cloning and load splitting are left out, and the total is repaired only
# at the worst quarter of the endpoints, to bound the run time.
repair_timing -setup -skip_last_gasp -sequence $setup_repair_moves -repair_tns 25 -verbose
step_done "timing repair"

# Legalize and connect the new cells to the supplies
detailed_placement
optimize_mirroring

# Repair what legalization cost
# Legalization took the repaired worst slack from +0.1 to -8.3 ps (place-9)
# and from -23.8 to -46.8 ps (place-10). A second repair on the legal
# placement moves only the cells it changes.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence $setup_repair_moves -repair_tns 25 -verbose
detailed_placement
step_done "repair after legalization"
check_placement -verbose
global_connect
step_done "legalization"

report_design_area
flow_write $build_dir/3_place.odb
