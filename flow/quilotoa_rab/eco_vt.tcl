# Quilotoa-RAB threshold-voltage ECO on the routed database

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

# Time on the extracted wires, at each corner
set spef $build_dir/5_3_vt.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0

# Note each cell's master, place and pin nets
proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set masters [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort $nets]]
  }
  return $masters
}
set before [cell_masters $block]

# Swap threshold flavours on the failing paths
# Flavours of a cell share its footprint and pins, so the swap keeps every
# place and wire. The incremental global route only takes the router's
# callbacks, which crash a swap without it, and is not ended.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin 0 \
  -repair_tns $::env(REPAIR_TNS) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0

# Check that only flavours changed
set after [cell_masters $block]
set swapped 0
set counts {}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    error "eco_vt: new cell $name"
  }
  lassign [dict get $before $name] master location orient nets
  lassign $entry new_master new_location new_orient new_nets
  if {$location ne $new_location || $orient ne $new_orient} {
    error "eco_vt: $name moved"
  }
  if {$nets ne $new_nets} {
    error "eco_vt: the pins of $name changed nets"
  }
  if {$master ne $new_master} {
    if {[regsub {_75t_\w+$} $master {} ] ne [regsub {_75t_\w+$} $new_master {}]} {
      error "eco_vt: $name changed from $master to $new_master, not only its flavour"
    }
    incr swapped
    dict incr counts [regsub {.*_75t_} $master {}]->[regsub {.*_75t_} $new_master {}]
  }
}
if {[dict size $before] != [dict size $after]} {
  error "eco_vt: [expr {[dict size $before] - [dict size $after]}] cells removed"
}
puts "eco_vt: chose $swapped swaps ($counts), no cell added, moved, rewired or removed"

# Count the nets that carry wires
proc wired_nets {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}

# Apply the swaps to a fresh copy of the routed database
# The resizer's session drops the wires of nets around the cells that it
# swaps, through the incremental global route's callbacks, so its database
# is not written. The copy takes each swap by swapMaster alone, which keeps
# every wire, and must carry wires on as many nets as the routed database.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/5_2_route.odb
set routed_block [[$routed_db getChip] getBlock]
set routed_wired [wired_nets $routed_block]
puts "eco_vt: the resizer's session has wires on [wired_nets $block] nets, the routed database on $routed_wired"
dict for {name entry} $after {
  set new_master [lindex $entry 0]
  if {[lindex [dict get $before $name] 0] eq $new_master} {
    continue
  }
  set inst [$routed_block findInst $name]
  set master [$routed_db findMaster $new_master]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_vt: no cell $name or master $new_master in the routed database"
  }
  if {![$inst swapMaster $master]} {
    error "eco_vt: swapMaster failed on $name"
  }
}
set wired [wired_nets $routed_block]
if {$wired != $routed_wired} {
  error "eco_vt: the swapped copy has wires on $wired nets, the routed database on $routed_wired"
}
puts "eco_vt: swapped $swapped cells on the routed database, wires kept on $wired nets"
odb::write_db $routed_db $build_dir/5_3_vt.odb.tmp
file rename -force $build_dir/5_3_vt.odb.tmp $build_dir/5_3_vt.odb
