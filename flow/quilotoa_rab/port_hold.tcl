# Quilotoa-RAB hold at the ports and SRAM inputs, one corner and one mode a session

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Port budgets count from a reference register's clock arrival. With several
# corners loaded, that arrival mixes them: grt-5's scene repair read the
# egress outputs 110 to 135 ps short of hold where one corner alone read them
# met, and put hold buffers on egress_ready that cost its setup 70 ps. Here
# each session loads one corner and one mode, as sign-off does, and repairs
# only the paths that start or end at a port, on the stage's own global
# routes. The scene repair before it leaves port paths out.
#
# The clock wires need the routes: on the placement estimate (51 ohm/um for
# every clock wire) the egress tap's delay buffer alone read 112 ps at FF,
# and a trial repair on cts-6 put in 5,783 buffers for a worst port miss of
# -132 ps that the global routes read as -49 ps.
set corner $::env(CORNER)
set mode $::env(MODE)
set database $build_dir/5_1_hold.odb

flow_open_corner $database $corner
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc $mode
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Free test_mode in shift, as the scene repair does
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Leave register to register paths to the scene repair
# The SRAM inputs stay in. Their bank registers hang on the north tap and the
# SRAM clocks on the channel taps about 67 ps later at FF, and the scene
# repair left 329 of them short at its buffer bound (grt-7). A trial with the
# fast corner alone loaded left none below -4.2 ps with 991 buffers.
set registers [all_registers]
set sequential [concat $registers [get_cells {u_core.gen_bank*.u_bank.u_ram}]]
set_false_path -hold -from $sequential -to $registers

# Repair on the stage's global routes and route the new buffers
estimate_parasitics -global_routing
set count [llength [$block getInsts]]
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 -verbose} message]} {
  puts "port hold: repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "port hold: %s %s, worst port hold %.1f ps before, %.1f ps after, %d cells added" \
  $corner $mode $worst_before $worst_after [expr {[llength [$block getInsts]] - $count}]]

write_guides $build_dir/5_1_route.guide
flow_write $database
