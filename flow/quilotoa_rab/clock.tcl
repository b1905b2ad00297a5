# Quilotoa-RAB clock tree

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/3_place.odb
flow_set_rc
flow_read_sdc full
set block [ord::get_db_block]
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, whose resistance is well below the default
set_wire_rc -clock -layer M5

# Take the SRAM clock pins and the forwarded clock off the core tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They join the register tree after it is built, and
# so does the egress_clk port, near the egress flops.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
set egress_driver [[[[$block findBTerm egress_clk] getNet] getFirstOutput] getInst]
if {[string match BUF* [[$egress_driver getMaster] getName]]} {
  set iterm [$egress_driver findITerm A]
  lappend detached [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Drive the core clock's trunk from a strong buffer beside the scan mux
# The AO22 of the scan mux cannot drive the wire to the tree's root, which
# lies near the middle of the core, and left a 260 ps slew there.
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set root_pin [get_pins u_scan_mux_core.u_mux/Y]
lassign [[[$block findInst u_scan_mux_core.u_mux] findITerm Y] getAvgXY] found x y
insert_buffer -buffer_cell $clock_trunk_buffer -net [get_nets -of_objects $root_pin] \
  -location [list [flow_micron $x] [expr {[flow_micron $y] + 1.0}]] \
  -buffer_name u_clock_trunk -net_name clk_core_trunk

# Size the clock gates up
# Each gate drives a subtree of up to 150 flops spread over the core. The
# mux's leg gates stay as they are, fixed at the keep-out corner.
set clock_gate_cell ICGx4_ASAP7_75t_R
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}
detailed_placement

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets

# Hang each detached pin on the nearest leaf net of its tree
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        lappend nets [$output getNet]
        incr buffers
      }
    }
    if {$buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $detached {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], %.1f um from its driver" \
    [flow_micron $best_distance]]
}

# Time with the built tree
set ::clock_tree_built 1
flow_read_sdc full
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Leave the forwarded clock's checks out of the repair
# With both corners in one session, egress_clk takes a latency that mixes
# them, slow data against a fast strobe, and its checks at the egress pins
# read 100 to 190 ps short. Sign-off times them one corner at a time.
set_false_path -to [get_clocks egress_clk]

# Repair setup at both corners
# Hold is repaired after global routing, on the routed estimate, once for
# each mode.
# Cloning and load splitting are left out of the setup repair: with them the
# first pass had not ended after 35 minutes. The total is repaired only at
# the worst quarter of the endpoints, and the repair stops after 200
# iterations: the worst slack stopped moving after about 300, and the next 270
# took 25 minutes.
set repair_iterations 200
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 25 -max_iterations $repair_iterations -verbose

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
report_design_area
flow_write $build_dir/4_cts.odb
