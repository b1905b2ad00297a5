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
# Clones of 12 registers as SLVT x5 gates: x4 RVT clones of 32 left 395
# clock pins over the 60 ps slew limit at TT, and a clone of 24 took 39 to
# 40 ps at SS against 29 ps with 12 (route-7).
set cluster_size 12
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

# Buffer the scan enable and the test mode
# Every mode holds both by case analysis, so placement never buffered their
# loads, and the timer still carries the test mode net's 7.9 ns of slew into
# both scan muxes, which then put 340 ps of slew on each root buffer and
# 50 ps on every clock arrival. The global-route stage does the same repair.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# Take the forwarded clock off the tree
# It joins the egress subtree through a stand-in register, below.
set egress_driver [[[[$block findBTerm egress_clk] getNet] getFirstOutput] getInst]
set egress_input [$egress_driver findITerm A]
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
}
detailed_placement
foreach name {u_clock_core_root u_clock_fab_root} {
  [$block findInst $name] setPlacementStatus FIRM
}

proc clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

proc centroid {entries} {
  set count [expr {double([llength $entries])}]
  return [list [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / $count}]]
}

# Find the bank row and its channels
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set row_bottom [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set row_east [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
set channels {}
foreach {left right} $banks {
  lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}

# Region of a clock pin: north strip, a channel, south core or east strip
proc sink_region {x y} {
  global row_bottom row_top row_east channels
  if {$y >= $row_top} {
    return north
  }
  if {$y < $row_bottom} {
    return south
  }
  if {$x >= $row_east} {
    return east
  }
  set best ""
  set index 0
  foreach channel $channels {
    lassign $channel left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best channel$index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Find the egress port registers by their paths
# They launch the egress outputs or capture egress_ready. Data registers
# behind the output gate bring that gate's clones with them. Registers that
# placement left west of the bank row's east end stay on their region's tap,
# since a leaf from the east edge would reach them only through 100 um of
# wire (105 ps in one stage at SS).
set egress_outputs [get_ports {egress_valid egress_data* egress_ctx* egress_seq* egress_pair egress_beat* egress_eop*}]
set port_registers {}
foreach pin [concat [get_fanin -to $egress_outputs -startpoints_only -flat] \
    [get_fanout -from [get_ports egress_ready] -endpoints_only -flat]] {
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
    continue
  }
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict set port_registers [$inst getName] [expr {$x >= $row_east}]
  }
}
puts "clock: [dict size $port_registers] egress port registers"

# Sort the clk_core clock pins into regions
# Each entry is {iterm x y kind}. Clock gates, SRAMs and the forwarded clock
# go into the tree as stand-in registers, so that the tree builder clusters
# and balances them with the registers.
set core_root [$block findNet u_clock_core_root_net]
set groups {}
foreach iterm [input_loads $core_root] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] found x y
  set group [sink_region $x $y]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
    foreach load [input_loads [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $port_registers [[$load getInst] getName]]} {
        set group egress
      }
    }
  } elseif {[$master isSequential]} {
    set kind register
    if {[dict exists $port_registers [$inst getName]] && [dict get $port_registers [$inst getName]]} {
      set group egress
    }
  } else {
    puts "clock: [$inst getName] stays on the root net"
    continue
  }
  dict lappend groups $group [list $iterm $x $y $kind]
}
lassign [$egress_driver getLocation] x y
dict lappend groups egress [list $egress_input $x $y forward]

# Split the regions into taps of at most 350 pins within 150 um
# The tree builder gives one branch buffer up to 15 leaf buffers, and a tap
# of 700 pins took one more level of about 40 ps than the rest (cts-5a).
# Taps of 350 pins or less all get a first buffer and a leaf. The egress
# group stays whole, so that its registers and the forwarded clock share one
# tap.
set tap_size 350
set tap_reach 150.0
set taps {}
foreach group [lsort [dict keys $groups]] {
  set parts [list [dict get $groups $group]]
  if {$group ne "egress"} {
    set parts [split_sinks [dict get $groups $group] $tap_size [flow_dbu $tap_reach]]
  }
  set index 0
  foreach part $parts {
    set name [expr {[llength $parts] > 1 ? "${group}_$index" : $group}]
    dict set taps $name $part
    puts [format "clock: tap %s, %d pins at (%.1f, %.1f)" $name [llength $part] \
      {*}[lmap value [centroid $part] {flow_micron $value}]]
    incr index
  }
}

# Put the centre where the longest branch is shortest
# Points over a bank or the keep-out hold no buffer. Of equal points the one
# nearest the root wins.
set root_inst [$block findInst u_clock_core_root]
lassign [[$root_inst findITerm Y] getAvgXY] found root_x root_y
set tap_points [lmap name [dict keys $taps] {centroid [dict get $taps $name]}]
set blocked [lmap bank $banks {$bank getBBox}]
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
set core_area [$block getCoreArea]
set step [flow_dbu 2.0]
set best_cost ""
for {set x [expr {[$core_area xMin] + $step}]} {$x < [$core_area xMax]} {incr x $step} {
  for {set y [expr {[$core_area yMin] + $step}]} {$y < [$core_area yMax]} {incr y $step} {
    set free 1
    foreach box $blocked {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set branch 0
    foreach point $tap_points {
      lassign $point tap_x tap_y
      set branch [expr {max($branch, abs($tap_x - $x) + abs($tap_y - $y))}]
    }
    set cost [expr {$branch + 0.01 * (abs($x - $root_x) + abs($y - $root_y))}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set centre_x $x
      set centre_y $y
      set longest_branch $branch
    }
  }
}
set trunk_length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
puts [format "clock: centre at (%.1f, %.1f), trunk %.1f um, longest branch %.1f um" [flow_micron $centre_x] \
  [flow_micron $centre_y] [flow_micron $trunk_length] [flow_micron $longest_branch]]

# Buffer the trunk every 150 um along its bend
# A repeater costs about 21 ps of its own, so shorter spacing only adds
# delay. A BUFx16f or BUFx24 drove 150 um of M6 in 38 to 45 ps at SS at
# double width; the trunk is now at single width.
set trunk_spacing [flow_dbu 150.0]
set corner_x $centre_x
set corner_y $root_y
foreach box $blocked {
  if {$corner_x > [$box xMin] && $corner_x < [$box xMax] && $corner_y > [$box yMin] && $corner_y < [$box yMax]} {
    set corner_x $root_x
    set corner_y $centre_y
  }
}
set repeaters [expr {int(ceil(double($trunk_length) / $trunk_spacing)) - 1}]
set trunk_nets [list $core_root]
set source $core_root
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$trunk_length * $index / double($repeaters + 1)}]
  set first [expr {abs($corner_x - $root_x) + abs($corner_y - $root_y)}]
  if {$along <= $first} {
    set fraction [expr {$first > 0 ? $along / $first : 0}]
    set x [expr {$root_x + ($corner_x - $root_x) * $fraction}]
    set y [expr {$root_y + ($corner_y - $root_y) * $fraction}]
  } else {
    set fraction [expr {($along - $first) / double($trunk_length - $first)}]
    set x [expr {$corner_x + ($centre_x - $corner_x) * $fraction}]
    set y [expr {$corner_y + ($centre_y - $corner_y) * $fraction}]
  }
  set repeater [clock_buffer BUFx24_ASAP7_75t_SL clock_core_trunk_$index $x $y]
  [$repeater findITerm A] connect $source
  set source [[$repeater findITerm Y] getNet]
  lappend trunk_nets $source
}

# Branch from the centre to every tap in one stage
# Each tap has its own buffer at the centre and one wire to the tap, so every
# tap is the same number of stages from the root. The tap is the tree
# builder's first buffer, which it puts at the middle of the tap's pins. The
# branches are 40 to 130 um long and differ by about 8 ps at SS. A buffer at
# the centre or at each tap would add about 20 ps each.
set tap_nets {}
foreach name [dict keys $taps] {
  set branch [clock_buffer BUFx16f_ASAP7_75t_SL clock_core_branch_$name $centre_x $centre_y]
  [$branch findITerm A] connect $source
  lappend tap_nets [[$branch findITerm Y] getNet]
}
lappend trunk_nets {*}$tap_nets
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_core_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Route the trunk and branches at double spacing
# The wires keep the layer's own width: the kit forbids widths at even
# multiples of the minimum on M4 to M7 (M4.W.3 to M7.W.3).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Move each tap's pins onto its net
# A stand-in is a small register at the pin, which the tree builder takes as
# a register sink. Once the tree is built, the pin replaces it.
set stand_ins {}
set proxy_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
foreach name [dict keys $taps] tap_net $tap_nets {
  foreach entry [dict get $taps $name] {
    lassign $entry iterm x y kind
    $iterm disconnect
    if {$kind eq "register"} {
      $iterm connect $tap_net
      continue
    }
    set proxy [odb::dbInst_create $block $proxy_master "clock_stand_in_[llength $stand_ins]"]
    $proxy setLocation [expr {round($x)}] [expr {round($y)}]
    $proxy setPlacementStatus PLACED
    [$proxy findITerm CLK] connect $tap_net
    lappend stand_ins [list $proxy $iterm $kind $name]
  }
}
puts "clock: [llength $stand_ins] stand-in registers for gates, SRAMs and the forwarded clock"

# Build a subtree below each tap, and clk_fab's tree below its root
set tree_root_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -clk_nets [concat [lmap net $tap_nets {$net getName}] u_clock_fab_root_net] -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 -apply_ndr none

# Keep the trunk rule on the branches, which the tree builder reconnected
foreach net $tap_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Put each pin where its stand-in is
# The clock gates of one leaf get a buffer of their own, and the gate
# buffers of a tap one more buffer at the tap, so that a gated register is
# as many stages from the tap as a free one: tap buffer, gate buffer and
# gate against the tree's first buffer, branch buffer and leaf. Hung on the
# tree's own nets, the gates loaded its first buffer with up to seven more
# loads and made the east taps 35 to 50 ps late (cts-5b). An SRAM gets a
# buffer of its own beside the leaf buffer, since its clock pin loads 25 fF.
# The forwarded clock takes the leaf itself and leaves with its port
# registers.
proc tree_input {inst} {
  if {[string match clkbuf* [$inst getName]]} {
    return [[$inst findITerm A] getNet]
  }
  return ""
}

proc tree_depth {net} {
  set depth 0
  while {[set input [tree_input [[$net getFirstOutput] getInst]]] ne ""} {
    incr depth
    set net $input
  }
  return $depth
}

set gate_buffer BUFx16f_ASAP7_75t_SL
set sram_buffer BUFx16f_ASAP7_75t_SL
set gate_groups {}
set leaf_buffers {}
foreach entry $stand_ins {
  lassign $entry proxy iterm kind tap
  set leaf [[$proxy findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set above [tree_input $leaf_driver]
  odb::dbInst_destroy $proxy
  switch $kind {
    gate {
      dict lappend gate_groups "[$leaf_driver getName] $tap [tree_depth $leaf]" $iterm
    }
    sram {
      set source [expr {$above ne "" ? $above : $leaf}]
      lassign [$iterm getAvgXY] found x y
      set buffer [clock_buffer $sram_buffer "[[$iterm getInst] getName]_clock" $x $y]
      [$buffer findITerm A] connect $source
      $iterm connect [[$buffer findITerm Y] getNet]
      lappend leaf_buffers [list $buffer $tap [list $iterm]]
    }
    forward {
      $iterm connect $leaf
    }
  }
}

# Build the gate buffers, at most eight gates each
# A gate buffer with 16 gates took 35 ps at SS against 30 ps with 8, and its
# far gates saw 9 ps more wire; its nine clones held route-7's 187 latest
# sinks. Where the tree has three stages the gate buffers hang on tap
# buffers, also of at most eight loads. Groups are split by count alone.
set gate_fanout 8
set gate_points {}
set gate_buffer_count 0
set most_gates 0
dict for {key gates} $gate_groups {
  lassign $key leaf_name tap depth
  set points {}
  foreach iterm $gates {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set index 0
  foreach part [split_sinks $points $gate_fanout Inf] {
    set name [expr {$index ? "${leaf_name}_gates_$index" : "${leaf_name}_gates"}]
    set buffer [clock_buffer $gate_buffer $name {*}[centroid $part]]
    set registers {}
    foreach entry $part {
      set iterm [lindex $entry 0]
      $iterm connect [[$buffer findITerm Y] getNet]
      lappend registers {*}[input_loads [[[$iterm getInst] findITerm GCLK] getNet]]
    }
    lappend leaf_buffers [list $buffer $tap $registers]
    if {$depth >= 3} {
      dict lappend gate_points $tap [list [$buffer findITerm A] {*}[centroid $part]]
    } else {
      [$buffer findITerm A] connect [$block findNet clock_core_branch_${tap}_net]
    }
    set most_gates [expr {max($most_gates, [llength $part])}]
    incr gate_buffer_count
    incr index
  }
}
set tap_buffer_count 0
dict for {tap inputs} $gate_points {
  set index 0
  foreach part [split_sinks $inputs $gate_fanout Inf] {
    set name [expr {$index ? "clock_core_gates_${tap}_$index" : "clock_core_gates_$tap"}]
    set trunk [clock_buffer $gate_buffer $name {*}[centroid $part]]
    [$trunk findITerm A] connect [$block findNet clock_core_branch_${tap}_net]
    foreach entry $part {
      [lindex $entry 0] connect [[$trunk findITerm Y] getNet]
    }
    incr tap_buffer_count
    incr index
  }
}
puts "clock: $gate_buffer_count gate buffers of at most $most_gates gates,\
  $tap_buffer_count gate tap buffers in [dict size $gate_points] taps"

# Remove the leaf buffers left with dummy loads only
set empty {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads [input_loads [[$inst findITerm Y] getNet]]
  set real 0
  foreach iterm $loads {
    if {![string match clkload* [[$iterm getInst] getName]]} {
      incr real
    }
  }
  if {$real == 0} {
    lappend empty [list $inst [lmap iterm $loads {$iterm getInst}]]
  }
}
foreach entry $empty {
  lassign $entry inst dummies
  set output [[$inst findITerm Y] getNet]
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock: removed [llength $empty] leaf buffers that drove stand-ins only"

# Buffer the subtrees' long wires
# The trunk and branches stay under the 151 um that this repair allows.
repair_clock_nets

# Time with the built tree
set ::clock_tree_built 1
flow_read_sdc full
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [sta::get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Legalize the tree and route globally to time the taps
# The placement estimate takes every clock wire as M5, whatever layer the
# global route gives it, so the taps are timed on the global routes. They
# are routed as the global-route stage routes them. Ten rounds without
# resistance-aware layers took channel 0's branch over banks 1 to 3 on M4
# and M5, 210 um against 124 um routed, and the balance below padded every
# other tap to its 80 ps of phantom wire (route-7).
detailed_placement
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 30 -allow_congestion -resistance_aware
estimate_parasitics -global_routing

# Check the trunk and branch routes against their direct lengths
# A branch routed far longer than its pins' half perimeter is a detour that
# the later routes need not take, and a tree balanced on it comes out skewed
# by the difference. Each such route is printed as a warning.
proc route_length {net} {
  with_output_to_variable text [list report_wire_length -net [$net getName] -global_route]
  if {![regexp {wire length: ([0-9.]+) ?um} $text -> length]} {
    return ""
  }
  return $length
}

set detour_limit 1.5
set detours 0
foreach net $trunk_nets {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  set wire_delay 0.0
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set wire_delay [expr {max($wire_delay, [pin_arrival $iterm] - [pin_arrival $driver])}]
  }
  set direct [flow_micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set routed [route_length $net]
  if {$routed eq ""} {
    puts "clock: WARNING, no global route length for [$net getName]"
    incr detours
    continue
  }
  set ratio [expr {$routed / max($direct, 1.0)}]
  puts [format "clock: route %s, %.1f um routed, %.1f um direct, %.2f times, wire delay %.1f ps" \
    [$net getName] $routed $direct $ratio $wire_delay]
  if {$ratio > $detour_limit} {
    puts [format "clock: WARNING, %s is routed %.2f times its direct length, and its tap is timed on that detour" \
      [$net getName] $ratio]
    incr detours
  }
}
puts "clock: $detours trunk or branch routes over $detour_limit times their direct length or without a length"

# Put delay buffers ahead of a buffer's input
proc delay_ahead {inst count prefix} {
  global pad_master pad_count
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [clock_buffer $pad_master "${prefix}_$pad_count" $x $y]
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    $input connect [[$pad findITerm Y] getNet]
    incr pad_count
  }
}

# Line up each gate and SRAM buffer with its tap's free registers
# A gate buffer and its gate are quicker than the tree's loaded last branch
# and leaf when the gate drives few registers, by up to 35 ps in cts-5a.
# Delay buffers ahead of the gate or SRAM buffer take that back. A group
# that comes late is left as it is and printed.
set pad_master BUFx4_ASAP7_75t_SL
set pad_step 22.0
set pad_count 0
set free_means {}
foreach name [dict keys $taps] {
  set free {}
  foreach entry [dict get $taps $name] {
    if {[lindex $entry 3] eq "register"} {
      lappend free [pin_arrival [lindex $entry 0]]
    }
  }
  dict set free_means $name [mean $free]
}
set shifted {}
set late 0
set group_counts {}
foreach group $leaf_buffers {
  lassign $group buffer tap pins
  set arrivals [lmap iterm $pins {pin_arrival $iterm}]
  set gap [expr {[dict get $free_means $tap] - [mean $arrivals]}]
  set count [expr {max(0, int(floor($gap / $pad_step + 0.5)))}]
  if {$gap < -$pad_step / 2} {
    incr late
  }
  lappend group_counts $count
  foreach time $arrivals {
    dict lappend shifted $tap [expr {$time + $count * $pad_step}]
  }
}

# Delay the faster taps to the slowest
# The subtrees differ in depth with their pin counts. Delay buffers ahead of
# a tap's branch buffer at the centre shift its whole region, about 22 ps
# each at SS. The means take the delays above into account.
set means {}
foreach name [dict keys $taps] {
  set times {}
  foreach entry [dict get $taps $name] {
    if {[lindex $entry 3] eq "register"} {
      lappend times [pin_arrival [lindex $entry 0]]
    }
  }
  if {[dict exists $shifted $name]} {
    lappend times {*}[dict get $shifted $name]
  }
  dict set means $name [mean $times]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set tap_counts {}
foreach name [dict keys $taps] {
  set count [expr {int(floor(($target - [dict get $means $name]) / $pad_step + 0.5))}]
  puts [format "clock: tap %s, free registers at %.1f ps, all pins at %.1f ps, %d delay buffers" \
    $name [dict get $free_means $name] [dict get $means $name] $count]
  dict set tap_counts $name $count
}

# Insert the delay buffers once every gap is measured
# A new buffer leaves its nets without the global-route estimate, which
# made the taps measured after it read early (cts-5c).
foreach group $leaf_buffers count $group_counts {
  delay_ahead [lindex $group 0] $count clock_core_delay
}
puts "clock: $pad_count delay buffers ahead of gate and SRAM buffers, $late groups late by more than half a step"
dict for {name count} $tap_counts {
  delay_ahead [$block findInst clock_core_branch_$name] $count clock_core_delay_$name
}
estimate_parasitics -placement
puts "clock: $pad_count delay buffers in all"

# Delay each clk_fab clone's clock to line its registers up with the free ones
# The tree builder takes the clones as macro sinks and clocks them at the
# level of the free registers, so the gated registers come a gate delay
# plus their leaf ahead of the free ones. Buffers in front of each clone's
# clock pin take that back. clk_core's clones need none, since they stand
# in its tree at the leaf level.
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

set delay_master BUFx2_ASAP7_75t_L
set delay_step 22.0
set delay_count 0
set free {}
set gates {}
foreach net [tree_nets [$block findNet u_clock_fab_root_net]] {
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
puts [format "clock: clk_fab free registers at %.1f ps, %d clones, mean shift %.1f ps" \
  $free_mean [llength $gates] [expr {[llength $shifts] ? [mean $shifts] : 0}]]
puts "clock: $delay_count delay buffers ahead of clk_fab clones"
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
repair_timing -setup -skip_last_gasp -sequence $setup_repair_moves -repair_tns 25 -max_iterations $repair_iterations -verbose

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
report_design_area
flow_write $build_dir/4_cts.odb
