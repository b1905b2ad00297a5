# Quilotoa-RAB hold and setup slack of each endpoint, one corner and mode a session
#
# Reads the database that INPUT names with its SPEF at one corner (CORNER:
# slow, typical or fast) in one mode (MODE), and writes to OUTPUT one line
# for each endpoint whose hold slack is under HOLD_BOUND or whose setup slack
# is under SETUP_BOUND (ps):
#   endpoint <pin> <hold slack> <setup slack>
# A slack that the session does not time is written as -. The hold ECO takes
# the lists of every corner and mode.

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set mode $::env(MODE)
set input $::env(INPUT)
flow_open_corner $build_dir/$input.odb $corner
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc $mode
read_spef $build_dir/$input.spef

# Free test_mode in shift
# With test_mode held high the timer on the kit's Liberty passes no clock
# through the clock gates, so their registers are left unclocked. Sign-off
# reads a copy of the sequential Liberty without the when condition of the
# gates' CLK to GCLK falling arc, and times them: on route-7's eco-2
# database the 38 popped_q D pins that sign-off read short at FF in shift
# (-8.6 ps) were unclocked here, and read -9.1 ps with test_mode freed. The
# global-route stage's scene repair and port sessions free it in the same
# way; shift's clock muxes are set by disabled arcs and both resets stay
# held released.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Worst path to each endpoint under the bound
proc endpoint_slacks {delay bound} {
  set slacks {}
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $bound]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
set hold [endpoint_slacks min $::env(HOLD_BOUND)]
set setup [endpoint_slacks max $::env(SETUP_BOUND)]

# Write both, by endpoint
set output [open $::env(OUTPUT) w]
puts $output "# hold_list: $input, $mode at $corner, hold under $::env(HOLD_BOUND) ps or setup under $::env(SETUP_BOUND) ps"
foreach pin [lsort -unique [concat [dict keys $hold] [dict keys $setup]]] {
  set hold_slack [expr {[dict exists $hold $pin] ? [format %.2f [dict get $hold $pin]] : "-"}]
  set setup_slack [expr {[dict exists $setup $pin] ? [format %.2f [dict get $setup $pin]] : "-"}]
  puts $output "endpoint $pin $hold_slack $setup_slack"
}
close $output
puts "hold_list: $mode at $corner: [dict size $hold] endpoints with hold under $::env(HOLD_BOUND) ps,\
  [dict size $setup] with setup under $::env(SETUP_BOUND) ps"
