# Clock stage delays on test nets

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl

# Open the placed database at SS alone
flow_open_corner $build_dir/3_place.odb slow
flow_set_rc
set block [ord::get_db_block]
set db [ord::get_db]
set x0 [flow_dbu 70.0]
set y0 [flow_dbu 20.0]
set register SDFHx1_ASAP7_75t_L

# Build one test stage: a driver and its loads spread along a line
proc test_stage {name driver load count length} {
  global block db x0 y0
  set source [odb::dbInst_create $block [$db findMaster $driver] ${name}_driver]
  $source setLocation $x0 $y0
  $source setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set gate [string match ICG* $driver]
  [$source findITerm [expr {$gate ? "GCLK" : "Y"}]] connect $net
  set input [odb::dbNet_create $block ${name}_in]
  [$source findITerm [expr {$gate ? "CLK" : "A"}]] connect $input
  for {set index 0} {$index < $count} {incr index} {
    set sink [odb::dbInst_create $block [$db findMaster $load] ${name}_load_$index]
    set along [expr {$count == 1 ? $length : $length * ($index + 1) / double($count)}]
    $sink setLocation [expr {$x0 + [flow_dbu $along]}] $y0
    $sink setPlacementStatus PLACED
    set pin [expr {[$sink findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    [$sink findITerm $pin] connect $net
  }
  incr x0 [flow_dbu 0.5]
  incr y0 [flow_dbu 1.08]
}

# Stage delay, driver input to the latest load
proc stage_delay {name} {
  set start [sta::find_pin ${name}_driver/[expr {[string match clone* $name] ? "CLK" : "A"}]]
  set latest 0.0
  foreach pin [get_pins ${name}_load_*/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return [expr {$latest - [get_property $start arrival_max_rise]}]
}

# Lay out the test stages
# Trunk: the root buffer and L um of wire to twelve branch buffers at the
# centre. Branch: a branch buffer and L um to the tree builder's first buffer.
set stages {}
foreach length {60 100 150} {
  test_stage trunk_$length BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL 12 $length
  lappend stages trunk_$length
}
foreach length {40 80 110 130} {
  test_stage branch_$length BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL 1 $length
  lappend stages branch_$length
}
# Subtree: a level of two buffers over 2 x 25 um, a leaf of 30 registers
# over 60 um, a gate buffer to four clones, a clone of 24 registers within
# 25 um, and one delay buffer
test_stage level_BUFx12 BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL 2 50
test_stage leaf_BUFx16f BUFx16f_ASAP7_75t_SL $register 30 60
test_stage gates_BUFx16f BUFx16f_ASAP7_75t_SL ICGx5_ASAP7_75t_SL 4 30
test_stage clone_ICGx5 ICGx5_ASAP7_75t_SL $register 24 25
test_stage delay_BUFx4 BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL 1 1
lappend stages level_BUFx12 leaf_BUFx16f gates_BUFx16f clone_ICGx5 delay_BUFx4

# Clock each stage at its driver input with a 20 ps edge
foreach name $stages {
  set pin [get_pins ${name}_driver/[expr {[string match clone* $name] ? "CLK" : "A"}]]
  create_clock -name $name -period 1000 $pin
  set_clock_transition 20 [get_clocks $name]
}
set_propagated_clock [all_clocks]

# Measure under three wire models
# The double rule doubles width and spacing on M6: resistance halves, and
# capacitance per micron is taken 12% above the minimum wire, since the
# coupling falls as the plate area grows.
set m6 [[ord::get_db_tech] findLayer M6]
set models {
  ndr_m6 {-resistance 0.00593 -capacitance 0.197}
  m5 {-layer M5}
  platform {-resistance 0.0514 -capacitance 0.1445}
}
foreach {model option} $models {
  set_wire_rc -clock {*}$option
  estimate_parasitics -placement
  foreach name $stages {
    puts [format "budget: %-10s %-28s %6.1f ps" $model $name [stage_delay $name]]
  }
}
