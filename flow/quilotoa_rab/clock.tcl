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

# Give each tied pin its own tie cell
# One TIEHI drove the asynchronous sets of 23 registers across the core, and
# its net reached 665 ps of slew at SS, which no repair buffers.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  repair_tie_fanout -separation 1 [file dirname [get_full_name $cell]]/$tie
}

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
# Clones of 24 registers as SLVT x5 gates: x4 RVT clones of 32 left 395
# clock pins over the 60 ps slew limit at TT.
set cluster_size 24
set cluster_reach 25.0
set clone_master ICGx5_ASAP7_75t_SL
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

# Buffer each PLL input ahead of the clock mux
# The mux's synchronizers and leg gates hang on the ports, and a port that
# drives registers with no buffer between is no tree. The buffer sits at the
# loads.
foreach port {pll_hi pll_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [input_loads $port_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] u_${port}_buffer]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block ${port}_buffered]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  place_at $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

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
# Build the tree of SLVT buffers
# With LVT the leaves reached 76 ps of clock-pin slew at TT and clk_core
# 488 ps of insertion at SS in route-2.
set tree_root_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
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

# Nets of a tree below its root, through buffers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [sta::get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay each clone's clock to line its registers up with the free ones
# The tree builder takes the clones as macro sinks and clocks them at the
# level of the free registers, so the gated registers come a gate delay
# plus their leaf ahead of the free ones (420 against 467 ps on average at SS
# in route-2), and the enables lose the same at the clone. Buffers in front
# of each clone's clock pin take that back.
set delay_master BUFx2_ASAP7_75t_L
set delay_step 22.0
set delay_count 0
foreach root $root_nets {
  set free {}
  set gates {}
  foreach net [tree_nets [$block findNet $root]] {
    foreach iterm [input_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getInst] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
          lappend gates [$iterm getInst]
        }
      } elseif {[$master isSequential]} {
        lappend free [pin_arrival $iterm]
      }
    }
  }
  set free_mean [mean $free]
  set shifts {}
  foreach gate $gates {
    set gated [lmap iterm [input_loads [[$gate findITerm GCLK] getNet]] {pin_arrival $iterm}]
    if {![llength $gated]} {
      continue
    }
    set shift [expr {$free_mean - [mean $gated]}]
    set count [expr {min(4, int(floor($shift / $delay_step + 0.25)))}]
    lappend shifts $shift
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set source [$clock_pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] "[$gate getName]_delay_$index"]
      set net [odb::dbNet_create $block "[$gate getName]_delay_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      place_at $buffer $x $y
      incr delay_count
    }
  }
  puts [format "clock: %s free registers at %.1f ps, %d clones, mean shift %.1f ps" \
    $root $free_mean [llength $gates] [expr {[llength $shifts] ? [mean $shifts] : 0}]]
}
puts "clock: $delay_count delay buffers ahead of clones"
detailed_placement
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
