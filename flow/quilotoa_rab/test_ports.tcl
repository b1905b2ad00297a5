# Quilotoa-RAB scan enable and test mode buffering

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open_corner $build_dir/4_cts.odb slow
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]

# Buffer the scan enable and the test mode
# Every mode holds both by case analysis, so the repairs never saw their
# loads (11,940 on scan_en, every clock gate's SE on test_mode). They are
# freed for this one repair and held again.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Buffer clock pins far from their driver
# cts-6 hung one clk_fab synchronizer 129 um from a wire buffer that the
# tree's repair had put on a leaf's input, and its clock pin reached 356 ps
# of slew at TT against 60. A buffer halfway along takes each pin over
# 60 um, which no leaf of either tree reaches by design.
set block [ord::get_db_block]
set far_limit [flow_dbu 60.0]
set far_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$clock_pin getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
    continue
  }
  set name "[$inst getName]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] $name]
  set buffered [odb::dbNet_create $block $name]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $clock_pin disconnect
  $clock_pin connect $buffered
  $buffer setLocation [expr {round(($x + $driver_x) / 2)}] [expr {round(($y + $driver_y) / 2)}]
  $buffer setPlacementStatus PLACED
  puts [format "test_ports: buffered the clock pin of %s, %.1f um from %s" [$inst getName] \
    [flow_micron [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] [[$driver getInst] getName]]
  incr far_count
}
puts "test_ports: $far_count far clock pins buffered"

detailed_placement
global_connect
report_design_area
flow_write $build_dir/5_0_test_ports.odb
