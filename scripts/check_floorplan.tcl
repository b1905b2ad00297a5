# Floorplan and scan check

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/quilotoa_rab/setup.tcl

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "check-floorplan: PASS $name: $detail"
  } else {
    puts "check-floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "check-floorplan: $database"

# Outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
result [expr {3 * $width == 4 * $height}] outline \
  [format "%.3f x %.3f um, exactly 4:3" [flow_micron $width] [flow_micron $height]]
set step [flow_dbu 0.27]
result [expr {$width % $step == 0 && $height % $step == 0}] outline_grid \
  "width and height are whole multiples of the 0.27 um row and site step"

# Keep-out
set keepout [list 0 0 [expr {$width / 4}] [expr {$height / 3}]]
set keepout_right [lindex $keepout 2]
set keepout_top [lindex $keepout 3]
set found 0
foreach blockage [$block getBlockages] {
  if {[box_of [$blockage getBBox]] eq $keepout && ![$blockage isSoft]} {
    set found 1
  }
}
result $found keepout_placement [format "hard placement blockage of %.3f x %.3f um at the south-west corner" \
  [flow_micron $keepout_right] [flow_micron $keepout_top]]
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_of $box] eq $keepout} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $layers} {
    lappend missing $layer
  }
}
result [expr {[llength $missing] == 0}] keepout_routing "routing blockage on M1 to M7, missing: [join $missing ,]"
set inside 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    incr inside
  }
}
set cells_inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend cells_inside [$inst getName]
  }
}
result [expr {$inside == 0 && [llength $cells_inside] == 0}] keepout_empty \
  "$inside rows and [llength $cells_inside] instances inside [lrange $cells_inside 0 4]"

# Utilization over the core less the keep-out
set core [$block getCoreArea]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_micron [$master getWidth]] * [flow_micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[flow_micron [$core dx]] * [flow_micron [$core dy]] \
  - [flow_micron [expr {$keepout_right - [$core xMin]}]] * [flow_micron [expr {$keepout_top - [$core yMin]}]]}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
result [expr {$core_utilization == 0.54}] utilization_setting "the flow sizes the core at [expr {100 * $core_utilization}]%"
result [expr {$utilization >= 50.0 && $utilization <= 70.0}] utilization \
  [format "%.1f%% of the core less the keep-out (cells %.0f um2, SRAMs %.0f um2)" $utilization $cell_area $sram_area]

# Banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    regexp {bank\D*(\d+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
result [expr {[llength $banks] == $bank_count}] bank_count "[llength $banks] of $sram_master"
set problems {}
set previous_right ""
set row_y ""
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  set name [$inst getName]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {$row_y eq ""} {
    set row_y [$box yMin]
    if {[$box xMin] != [$core xMin]} {
      lappend problems "bank row starts [flow_micron [expr {[$box xMin] - [$core xMin]}]] um from the west core edge"
    }
  } elseif {[$box yMin] != $row_y} {
    lappend problems "$name is off the row"
  } else {
    set gap [expr {[$box xMin] - $previous_right}]
    set wanted [expr {$index % 2 == 1 ? [flow_dbu $bank_channel] : 0}]
    if {$gap != $wanted} {
      lappend problems "$name stands [flow_micron $gap] um from its west neighbour, not [flow_micron $wanted]"
    }
  }
  set previous_right [$box xMax]
  if {[overlaps [box_of $box] $keepout]} {
    lappend problems "$name overlaps the keep-out"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$name is outside the core"
  }
  if {[$box yMin] % [flow_dbu 0.048] != 0} {
    lappend problems "$name lower edge is off the M4 track grid"
  }
}
result [expr {[llength $problems] == 0}] bank_row [expr {[llength $problems] ? [join $problems "; "] : \
  [format "8 banks at y %.3f um, pairs back to back, %.2f um wide" [flow_micron $row_y] \
  [flow_micron [expr {$previous_right - [$core xMin]}]]]}]

# Every macro legal and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
      lappend clashes "[$a getName] and [$b getName]"
    }
  }
}
result [expr {[llength $clashes] == 0}] macro_overlap "[llength $clashes] overlapping pairs [join $clashes {; }]"
set off_grid 0
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % [flow_dbu 0.001] || $y % [flow_dbu 0.001]} {
    incr off_grid
  }
}
result [expr {$off_grid == 0}] macro_grid "$off_grid macros off the manufacturing grid"

# Pins by side
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [box_of $box] [[$box getTechLayer] getName]]
    }
  }
  return [lindex $boxes 0]
}

proc side_of {box} {
  global width height
  lassign $box x0 y0 x1 y1
  if {$y1 == $height} { return north }
  if {$y0 == 0} { return south }
  if {$x1 == $width} { return east }
  if {$x0 == 0} { return west }
  return inside
}

set wrong {}
set plane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $name] box layer
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set side [side_of $box]
  switch -glob $name {
    plane_release_* - clk_fab - fab_rst_n {set want north; set group release}
    plane* {set want north; set group [string range $name 0 5]}
    egress_* {set want east; set group ""}
    ahb_* - irq {set want south; set group ""}
    scan_* - test_mode - core_rst_n {set want west; set group ""}
    pll_* {set want inside; set group ""}
    default {set want unknown; set group ""}
  }
  if {$side ne $want} {
    lappend wrong "$name on $side, not $want"
  }
  set want_layer [expr {$side in {north south} ? "M5" : "M4"}]
  if {$layer ne $want_layer} {
    lappend wrong "$name on $layer, not $want_layer"
  }
  lassign $box x0 y0 x1 y1
  if {$want eq "south" && $x0 < $keepout_right} {
    lappend wrong "$name is south of the keep-out"
  }
  if {$want eq "west" && $y0 < $keepout_top} {
    lappend wrong "$name is west of the keep-out"
  }
  if {$want eq "inside"} {
    set on_edge [expr {($x0 == $keepout_right && $y1 <= $keepout_top) || ($y0 == $keepout_top && $x1 <= $keepout_right)}]
    set near [expr {$keepout_right - $x0 < [flow_dbu 5] && $keepout_top - $y0 < [flow_dbu 5]}]
    if {!$on_edge || !$near} {
      lappend wrong "$name is not on the keep-out's boundary at its north-east corner"
    }
  }
  if {$group ne ""} {
    dict lappend plane_x $group $x0
  }
}
set order {}
foreach group {plane0 plane1 release plane2 plane3} {
  set xs [lsort -integer [dict get $plane_x $group]]
  lappend order [list $group [lindex $xs 0] [lindex $xs end]]
}
for {set i 1} {$i < [llength $order]} {incr i} {
  if {[lindex $order $i 1] <= [lindex $order [expr {$i - 1}] 2]} {
    lappend wrong "[lindex $order $i 0] is not east of [lindex $order [expr {$i - 1}] 0]"
  }
}
result [expr {[llength $wrong] == 0}] pins "[llength $wrong] misplaced [lrange $wrong 0 5]"

# Routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
result [expr {$top_signal eq "M7" && $top_clock eq "M7"}] routing_settings \
  "signals on $signal_layers, clocks on $clock_layers"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level > 7} {
      incr high
    }
  }
}
result [expr {$high == 0}] routing_layers "$high signal wire shapes above M7"

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
result [expr {$open == 0}] supply_pins "$open supply pins without a net"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result $ok supply_$net "check_power_grid [expr {$ok ? "clean" : $message}]"
}

# Placement legality
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed > 10000} {
  set ok [expr {![catch {check_placement} message]}]
  result $ok placement "check_placement of $placed cells [expr {$ok ? "clean" : $message}]"
}

# Scan chains, once stitched
# Loads of a net through buffers and inverters, each with the number of
# inversions on its way
proc scan_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current current inversions
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend sinks [list pin $iterm $inversions]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend sinks [list port [$bterm getName] $inversions]
    }
  }
  return $sinks
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "check-floorplan: note chains: [llength $scan_flops] scan flops, not stitched yet"
} else {
  set chain_problems {}
  set members 0
  set lengths {}
  set records {}
  if {[file exists $build_dir/scan_chains.txt]} {
    set channel [open $build_dir/scan_chains.txt r]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\d+) \S+ \S+ (\d+) (\d)} $line -> chain length parity]} {
        dict set records $chain $parity
      }
    }
    close $channel
  }
  for {set chain 0} {$chain < 2 * $scan_chains_per_domain} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverters 0
    set domains {}
    set last ""
    while 1 {
      set next ""
      set ended 0
      foreach sink [scan_sinks $net] {
        lassign $sink kind item parity
        if {$kind eq "port" && $item eq "scan_out\[$chain\]"} {
          set ended 1
          incr inverters $parity
        } elseif {$kind eq "port" && [string match scan_out* $item]} {
          lappend chain_problems "chain $chain reaches $item"
        } elseif {$kind eq "pin" && [[$item getMTerm] getName] eq "SI"} {
          set next [$item getInst]
          incr inverters $parity
        }
      }
      if {$ended || $next eq ""} {
        break
      }
      incr length
      set last $next
      dict set domains [scan_domain $next] 1
      if {$length > [llength $scan_flops]} {
        lappend chain_problems "chain $chain loops"
        break
      }
      set net [[$next findITerm QN] getNet]
    }
    incr members $length
    lappend lengths $length
    if {!$ended} {
      lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict size $domains] != 1} {
      lappend chain_problems "chain $chain spans domains [dict keys $domains]"
    }
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
      lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {[dict exists $records $chain] && [dict get $records $chain] != ($length + $inverters) % 2} {
      lappend chain_problems "chain $chain inverts otherwise than recorded"
    }
  }
  set unconnected 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unconnected
    }
  }
  if {$unconnected} {
    lappend chain_problems "$unconnected scan flops with SE or SI open"
  }
  if {$members != [llength $scan_flops]} {
    lappend chain_problems "$members of [llength $scan_flops] scan flops on the chains"
  }
  foreach half [list [lrange $lengths 0 7] [lrange $lengths 8 15]] {
    set shortest [tcl::mathfunc::min {*}$half]
    set longest [tcl::mathfunc::max {*}$half]
    if {$longest - $shortest > 1 + $longest / 50} {
      lappend chain_problems "chains unbalanced, $shortest to $longest flops"
    }
  }
  result [expr {[llength $chain_problems] == 0}] chains \
    "16 chains of [join $lengths /] flops [join [lrange $chain_problems 0 5] {; }]"
}

if {$failures} {
  puts "check-floorplan: $failures checks failed"
  exit 1
}
puts "check-floorplan: all checks passed"
