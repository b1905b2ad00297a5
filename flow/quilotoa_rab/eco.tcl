# Quilotoa-RAB timing ECO on the routed database

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/5_2_route.odb
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Note each signal net's pins and their places
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Time on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
set before [net_pins $block]
global_route -start_incremental

# Repair setup, then hold, on the routed wires
# The forwarded clock's checks are left out for the reason given in the clock
# script.
set_false_path -to [get_clocks egress_clk]
set repair_iterations 100
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 25 -max_iterations $repair_iterations -verbose
# Let hold repair use up to half the cell count in buffers
# The clock skew of the gated branches leaves about 6,000 hold endpoints, and
# the default cap of a fifth stopped the repair at 16,000 buffers (RSZ-0060).
# Whatever is left is reported and goes to sign-off.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50} message]} {
  puts "hold repair stopped: $message"
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Clear the wires of every net whose pins changed, and route them again
set after [net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -or_seed 1 -verbose 1

flow_write $build_dir/5_3_eco.odb
