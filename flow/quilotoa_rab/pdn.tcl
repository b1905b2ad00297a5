# Quilotoa-RAB power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid up to the M9 straps under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $m9_pitch -offset $m9_offset

# Double the M8 straps over the SRAM row
set row_offset [expr {$row_y - $core_margin + 1.0 + $m8_pitch / 2}]
set row_straps [expr {int(floor(84.0 / $m8_pitch))}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch $m8_pitch \
  -offset $row_offset -number_of_straps $row_straps

# Connect the layers
# The V6 and V8 arrays get their own cut pitch, because the default arrays
# break the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed each SRAM through its M4 pins with M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Model the flip-chip bumps as points on the M9 straps under each pad
# Bumps of each supply stand on a square lattice, the two lattices offset by
# half a pitch. Each pad is centred on a strap of the other supply, so two of
# its own straps run fully under it, and takes a point every 2 um on each.
proc strap_centres {net_name} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [list [flow_micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [flow_micron [$box yMin]] [flow_micron [$box yMax]]]
      }
    }
  }
  return [lsort -real -index 0 -unique $centres]
}

set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]
set core_box [[ord::get_db_block] getCoreArea]
set core_left [flow_micron [$core_box xMin]]
set core_bottom [flow_micron [$core_box yMin]]
set core_right [flow_micron [$core_box xMax]]
set core_top [flow_micron [$core_box yMax]]
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power.sources\]"
set origin_x ""
foreach strap [dict get $straps VSS] {
  if {[lindex $strap 0] - $bump_pad / 2 >= $core_left} {
    set origin_x [lindex $strap 0]
    break
  }
}
foreach {net other shift} {VDD VSS 0.0 VSS VDD 0.5} {
  set points {}
  set count 0
  set pads 0
  set first_y [expr {$core_bottom + $bump_pad / 2 + $shift * $bump_pitch}]
  set first_x [expr {$origin_x + $shift * $bump_pitch}]
  for {set y $first_y} {$y + $bump_pad / 2 <= $core_top} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x} {$x + $bump_pad / 2 <= $core_right} {set x [expr {$x + $bump_pitch}]} {
      set best ""
      foreach strap [dict get $straps $other] {
        set centre [lindex $strap 0]
        if {$centre - $bump_pad / 2 < $core_left || $centre + $bump_pad / 2 > $core_right} {
          continue
        }
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      if {$best eq "" || abs($best - $x) > $m9_pitch} {
        continue
      }
      incr pads
      foreach strap [dict get $straps $net] {
        lassign $strap centre low high
        if {abs($centre - $best) > $bump_pad / 2 - 0.8} {
          continue
        }
        set line {}
        for {set offset 1.0} {$offset < $bump_pad} {set offset [expr {$offset + 2.0}]} {
          set point_y [expr {$y - $bump_pad / 2 + $offset}]
          if {$point_y > $low && $point_y < $high} {
            lappend line [format {["M9", %.3f, %.3f]} $centre $point_y]
            incr count
          }
        }
        lappend points [join $line ", "]
      }
    }
  }
  puts $sources "$net = \[\n  [join $points ",\n  "]\n\]"
  puts "pdn: $pads $net bumps, $count source points"
}
close $sources
