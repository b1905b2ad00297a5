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

# Split sinks, each {iterm x y}, into clusters of at most size within a half perimeter
proc split_sinks {sinks size reach} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= $size && $width + $height <= $reach} {
    return [list $sinks]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut [expr {max(1, ($count * ($parts / 2) + $parts / 2) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [split_sinks [lrange $sorted $cut end] $size $reach]]
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, round($x - $width / 2)))}] \
    [expr {max([$core yMin], min([$core yMax] - $height, round($y - $height / 2)))}]
  $inst setPlacementStatus PLACED
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clone each clock gate once per compact cluster of its registers
# A gate whose registers spread over the core got a subtree of its own that
# ended 150 to 270 ps after the free branches. Each clone drives one cluster
# straight from its centre and shares the gate's CLK, ENA and SE nets. The
# clock mux's leg gates are FIRM at the keep-out corner and stay as they are.
set cluster_size 32
set cluster_reach 25.0
set clone_master ICGx4_ASAP7_75t_R
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getPlacementStatus] in {FIRM FIXED LOCKED}} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [input_loads $output] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set clusters [split_sinks $sinks $cluster_size [flow_dbu $cluster_reach]]
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster])}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster])}]
    if {$index == 0} {
      $gate swapMaster [[ord::get_db] findMaster $clone_master]
      place_at $gate $x $y
    } else {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $clone_master] "[$gate getName]_$index"]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      place_at $copy $x $y
      incr clone_count
    }
    incr index
  }
  puts "clock: [$gate getName] drives [llength $sinks] registers in [llength $clusters] clusters"
}
puts "clock: $clone_count gate clones"
detailed_placement

# Take the forwarded clock off the tree
# It joins the free leaf nearest the egress port once the tree is built.
set egress_driver [[[[$block findBTerm egress_clk] getNet] getFirstOutput] getInst]
set egress_input [$egress_driver findITerm A]
set egress_root [$egress_input getNet]
$egress_input disconnect

# Swap the scan muxes and the mux output gate to SLVT
foreach name {u_clock_mux.u_or u_scan_mux_core.u_mux u_scan_mux_fab.u_mux} {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL]]
}

# Drive each tree from a strong buffer beside its scan mux
# The AO22 of a scan mux cannot drive the wire to the tree's first level.
# The buffers are fixed so that the tree builder keeps them at the muxes.
set root_nets {}
foreach {mux name} {u_scan_mux_core.u_mux u_clock_core_root u_scan_mux_fab.u_mux u_clock_fab_root} {
  set mux_output [[$block findInst $mux] findITerm Y]
  set loads [input_loads [$mux_output getNet]]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
  [$root findITerm A] connect [$mux_output getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$mux_output getAvgXY] found x y
  place_at $root $x [expr {$y - [flow_dbu 1.0]}]
  lappend root_nets [$net getName]
}
detailed_placement
foreach name {u_clock_core_root u_clock_fab_root} {
  [$block findInst $name] setPlacementStatus FIRM
}

# Build the trees below the root buffers only
# With only the root nets listed, the gated nets get no tree of their own, so
# every clone drives its registers directly. The SRAM clock pins stay on the
# tree as sinks, and the tree builder balances them with the clones.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets $root_nets -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 -apply_ndr none
repair_clock_nets

# Hang the forwarded clock on the free leaf nearest its port buffer
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set buffers 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          incr buffers
        }
      }
    }
    if {$buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

lassign [$egress_input getAvgXY] found x y
set best ""
set best_distance 0
foreach net [leaf_nets $egress_root] {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "clock: no free leaf for [$egress_driver getName]"
}
$egress_input connect $best
puts [format "clock: [$egress_driver getName] on [$best getName], %.1f um from its driver" [flow_micron $best_distance]]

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
