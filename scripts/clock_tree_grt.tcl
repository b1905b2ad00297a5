# Global-route estimate for the clock check

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Open the database at SS alone
flow_open_corner $::env(DATABASE) slow
flow_set_rc
puts "clock_tree_grt: $::env(DATABASE)"

# Route globally as the global-route stage routes
# Thirty congestion rounds with resistance-aware layers, without pin access
# analysis, about ten minutes here. Ten rounds without resistance-aware
# layers took channel 0's branch 195 um over the banks on M4 and M5 for a
# 134 um branch that the stage routes straight on M6, and read its SRAMs
# about 75 ps late.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 30 -allow_congestion -resistance_aware

# Write the estimate of the routed wires
# The layers have one resistance and capacitance at every corner, so one
# file serves SS, TT and FF.
estimate_parasitics -global_routing -spef_file $::env(SPEF)
puts "clock_tree_grt: wrote $::env(SPEF)"
