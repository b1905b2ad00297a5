# Quilotoa-RAB hold at the ports, one corner and one mode a session

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Port budgets count from a reference register's clock arrival. With several
# corners loaded, that arrival mixes them, and grt-5's scene repair read the
# egress outputs 110 to 135 ps short of hold where one corner alone read them
# met, and put hold buffers on egress_ready that cost its setup 70 ps. Here
# each session loads one corner and one mode, as sign-off does, and repairs
# only the paths that start or end at a port. The global-route stage's scene
# repair leaves port paths out and keeps these buffers.
set corner $::env(CORNER)
set mode $::env(MODE)
set input $::env(INPUT)
set output $build_dir/5_0_port_hold.odb
set kept $build_dir/port_hold_cells.txt

flow_open_corner $input $corner
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc $mode
set_dont_use [get_lib_cells $repair_dont_use]
set block [ord::get_db_block]

# Free test_mode in shift, as the global-route stage does
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Leave register to register paths to the scene repair
set sequential [concat [all_registers] [get_cells {u_core.gen_bank*.u_bank.u_ram}]]
set_false_path -hold -from $sequential -to $sequential

# Repair on the placement estimate
# Port paths run from a port buffer to a register or back within a region,
# so the estimate's wires differ little from the routes.
estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
  puts "port hold: repair stopped: $message"
}
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Keep a list of the new buffers for the later repairs
set channel [open $kept a]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $channel [$inst getName]
    incr added
  }
}
close $channel
puts [format "port hold: %s %s, worst port hold %.1f ps before, %.1f ps after, %d buffers" \
  $corner $mode $worst_before $worst_after $added]

detailed_placement
check_placement -verbose
global_connect
flow_write $output
