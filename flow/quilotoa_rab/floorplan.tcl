# Quilotoa-RAB floorplan

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Read the netlist
flow_read_lefs
flow_read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Add up the synthesized area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_micron [$master getWidth]] * [flow_micron [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_area [expr {($cell_area + $sram_area) / $core_utilization}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core less keep-out needs %.1f um2" \
  $cell_area $sram_area $target_area]

# Grow a 4:3 outline until the core less the keep-out holds the target
# The outline is 4 by 3 steps of one row height (0.27 um, five sites), so the
# width, the height and the keep-out edges all fall on row and site bounds.
set step 0.27
set steps 1
proc outline_area {steps} {
  global step aspect_width aspect_height keepout_width_share keepout_height_share core_margin
  global die_width die_height keepout_width keepout_height free_area
  set unit [expr {$steps * $step}]
  set die_width [expr {$aspect_width * $unit}]
  set die_height [expr {$aspect_height * $unit}]
  set keepout_width [expr {$die_width * $keepout_width_share}]
  set keepout_height [expr {$die_height * $keepout_height_share}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set free_area [expr {$core_width * $core_height \
    - ($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
  return $free_area
}
while {[outline_area $steps] < $target_area} {
  incr steps
}

# Keep the outline of the RTL freeze
# The read path's channel registers came after the freeze and would grow the
# outline. The frozen outline is a goal of the specification, so the core is
# filled more densely instead.
if {[info exists outline_steps]} {
  puts "floorplan: the present cells call for $steps steps, the frozen outline has $outline_steps"
  set steps $outline_steps
  outline_area $steps
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set keepout_width [format %.3f $keepout_width]
set keepout_height [format %.3f $keepout_height]
puts [format "floorplan: outline %s x %s um, keep-out %s x %s um, utilization %.1f%%" \
  $die_width $die_height $keepout_width $keepout_height \
  [expr {100.0 * ($cell_area + $sram_area) / $free_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Keep the PLL corner free of cells and signal wires
create_blockage -region [list 0 0 $keepout_width $keepout_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [flow_dbu $keepout_width] [flow_dbu $keepout_height]
}

# Order the banks by index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    regexp {bank\D*(\d+)} [$inst getName] -> index
    lappend banks [list $index [$inst getName]]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $bank_count} {
  error "floorplan: found [llength $banks] banks of $sram_master, expected $bank_count"
}

# Place the bank row above the keep-out, in pairs facing a channel
# Bank 2k is mirrored so that its pins face east into the channel, and bank
# 2k+1 faces west. The row's lower edge is a multiple of the M4 pitch, which
# puts every SRAM pin on an M4 track.
set sram [[ord::get_db] findMaster $sram_master]
set bank_width [flow_micron [$sram getWidth]]
set m4_pitch 0.048
set row_y [expr {ceil($keepout_height / $m4_pitch - 1e-9) * $m4_pitch}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
foreach entry $banks {
  lassign $entry index name
  set pair [expr {$index / 2}]
  set x [expr {$core_margin + $pair * $pair_width}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $row_y]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: bank row at y %.3f um, %.2f um wide" $row_y [expr {4 * $pair_width}]]

# Cut the rows beside the keep-out
# They start at its east edge, so that no tap or filler lands inside it, up
# to the bank row. A row whose lower rail runs along the keep-out's top edge
# would get no via from the straps there.
set keepout_right [flow_dbu $keepout_width]
set bank_bottom [flow_dbu $row_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bank_bottom} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([$box xMax] - $keepout_right) / $spacing}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $keepout_right $y $orientation HORIZONTAL $sites $spacing
}

# Add taps, cutting the rows around the banks
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $kit_vts 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $kit_vts 0] \
  -halo_width_x 2 -halo_width_y 2

# Place the pins
# North: the planes in order west to east, with the fabric clock, reset and
# release port between planes 1 and 2. East: egress, lane 0 south of the
# control pins and lane 1 north. South: AHB-Lite east of the keep-out. West:
# test and core reset above the keep-out.
set north {}
foreach plane {0 1 2 3} {
  if {$plane == 2} {
    lappend north clk_fab fab_rst_n plane_release_valid {*}[bus_bits plane_release_ctx 5] {*}[bus_bits plane_release_count 2]
  }
  lappend north plane${plane}_valid plane${plane}_sop plane${plane}_eop {*}[bus_bits plane${plane}_ctx 5] \
    {*}[bus_bits plane${plane}_seq 8] {*}[bus_bits plane${plane}_data 128] plane${plane}_credit
}
set east [concat [bus_bits egress_data 128 0] egress_ready egress_valid egress_clk egress_pair \
  [bus_bits egress_ctx 5] [bus_bits egress_seq 8] [bus_bits egress_beat 2] [bus_bits egress_eop 2] \
  [bus_bits egress_data 128 128]]
set south [concat ahb_hsel ahb_hready ahb_hwrite [bus_bits ahb_htrans 2] [bus_bits ahb_hsize 3] \
  [bus_bits ahb_haddr 12] [bus_bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32] irq]
set west [concat core_rst_n scan_clk test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set pin_margin 2.0
place_edge_pins north M5 $north $pin_margin [expr {$die_width - $pin_margin}]
place_edge_pins east M4 $east $pin_margin [expr {$die_height - $pin_margin}]
place_edge_pins south M5 $south [expr {$keepout_width + $pin_margin}] [expr {$die_width - $pin_margin}]
place_edge_pins west M4 $west [expr {$keepout_height + $pin_margin}] [expr {$die_height - $pin_margin}]

# Put the PLL clocks on the keep-out's boundary at its north-east corner
# place_pin takes a location inside the outline. Both pins face the clock mux
# east of the corner, with their west edge on the boundary, on M4 tracks.
set m4_origin 0.012
set pll_y [expr {$m4_origin + floor(($keepout_height - 0.5 - $m4_origin) / $m4_pitch) * $m4_pitch}]
foreach port {pll_hi pll_lo} {
  place_pin -pin_name $port -layer M4 -pin_size {0.6 0.024} \
    -location [list [expr {$keepout_width + 0.3}] [format %.3f $pll_y]]
  set pll_y [expr {$pll_y - 20 * $m4_pitch}]
}

# Place the clock muxes
# The core clock mux and its scan mux stand just east of the keep-out's
# north-east corner, beside the PLL pins, and clk_fab's scan mux beside its
# pin, so that both trees start where their clocks enter.
set core_clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_clock_mux.* $name] && ![string match *_fab* $name] && ![string match *done* $name])
      || [string match u_scan_mux_core.* $name]} {
    lappend core_clock_cells $name
  }
}
place_cells_near [lsort $core_clock_cells] [expr {$keepout_width + 3.0}] [expr {$keepout_height - 2.0}]
set clk_fab_box [[lindex [[$block findBTerm clk_fab] getBPins] 0] getBBox]
place_cells_near {u_scan_mux_fab.u_inv u_scan_mux_fab.u_mux} \
  [flow_micron [$clk_fab_box xMin]] [expr {$die_height - $core_margin - 1.0}]
puts "floorplan: fixed [llength $core_clock_cells] clock mux cells at the keep-out corner"

# Swap the flops that the chains will take
scan_swap $block

# Build the power grid
source flow/quilotoa_rab/pdn.tcl

flow_write $build_dir/2_floorplan.odb
