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
# Egress output holds are left out for the reason given in the clock script.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 25 -verbose
set_false_path -hold -to [get_ports {egress_valid egress_data* egress_ctx* egress_seq* egress_pair egress_beat* egress_eop*}]
repair_timing -hold -hold_margin $hold_margin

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
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed 1 -verbose 1

flow_write $build_dir/5_3_eco.odb
