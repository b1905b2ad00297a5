# Quilotoa-RAB hold repair of one mode

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

set database $build_dir/$::env(STAGE).odb
flow_open $database
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc $::env(MODE)
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set routed [expr {$::env(STAGE) eq "5_1_grt"}]
if {$routed} {
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

# Repair hold of this mode, setup kept
# The forwarded clock's checks are left out for the reason given in the clock
# script.
set_false_path -to [get_clocks egress_clk]
report_worst_slack -min
# Let hold repair use up to half the cell count in buffers
# The clock skew of the gated branches leaves about 6,000 hold endpoints, and
# the default cap of a fifth stopped the repair at 16,000 buffers (RSZ-0060).
# Whatever is left is reported and goes to sign-off.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50} message]} {
  puts "hold repair stopped: $message"
}
report_worst_slack -min
report_worst_slack -max

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
if {$routed} {
  global_route -end_incremental
  write_guides $build_dir/5_1_route.guide
}
flow_write $database
