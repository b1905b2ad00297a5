# Shared OpenROAD steps

proc flow_read_libraries {} {
  global kit_corners kit_sram_lib
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [kit_cell_libs [dict get $kit_corners $corner]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [kit_sram_view [dict get $kit_corners $corner]]
  }
}

proc flow_read_lefs {} {
  global kit_tech_lef kit_sram_lef
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  read_lef $kit_sram_lef
}

proc flow_open {database} {
  flow_read_libraries
  read_db $database
}

# Open with one corner's views only (slow or fast), so that the latency of a
# generated clock never mixes two corners
proc flow_open_corner {database corner} {
  global kit_corners kit_sram_lib
  define_corners $corner
  foreach lib [kit_cell_libs [dict get $kit_corners $corner]] {
    read_liberty $lib
  }
  read_liberty [kit_sram_view [dict get $kit_corners $corner]]
  read_db $database
}

# Resolved constraints of one mode, for the scenes
# The port budgets of the mode files take a reference register from the
# clock arrivals, by a helper that works in one mode only. Each mode is
# therefore read in a session of its own, as the reports do, and written
# out with every reference pin resolved.
proc flow_resolve_sdc {database mode written} {
  flow_open $database
  flow_set_rc
  set ::clock_tree_built 1
  flow_read_sdc $mode
  write_sdc -digits 4 $written.tmp
  set input [open $written.tmp r]
  set output [open $written w]
  while {[gets $input line] >= 0} {
    if {![regexp {^# \w{3} \w{3} +\d+ [\d:]+ \d{4}$} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $written.tmp
}

# Open with one scene for each mode and corner, named CORNER_MODE (ss_full,
# ff_shift), from the resolved constraints, so that one repair sees every
# mode at SS and FF at once and no generated clock mixes two corners
proc flow_open_scenes {database scenes sdc_pattern} {
  global kit_corners kit_sram_lib
  set libs [dict create]
  foreach {prefix corner} {ss slow ff fast} {
    set files [concat [kit_cell_libs [dict get $kit_corners $corner]] [list [kit_sram_view [dict get $kit_corners $corner]]]]
    dict set libs $prefix $files
    foreach lib $files {
      read_liberty $lib
    }
  }
  read_db $database
  set modes {}
  foreach scene $scenes {
    set mode [lindex [split $scene _] 1]
    if {$mode ni $modes} {
      read_sdc -mode $mode [format $sdc_pattern $mode]
      lappend modes $mode
    }
  }
  foreach scene $scenes {
    lassign [split $scene _] prefix mode
    define_scene $scene -mode $mode -liberty [dict get $libs $prefix]
  }
}

# Worst setup and hold slack of each scene, one line each
proc flow_report_scenes {scenes label} {
  foreach scene $scenes {
    set line [format "%-12s %-10s" $label $scene]
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set pin [get_full_name [$path pin]]
        }
      }
      if {$worst eq ""} {
        append line [format " %s -" $delay]
      } else {
        append line [format " %s %8.1f %-40s" $delay $worst $pin]
      }
    }
    puts "scenes: $line"
  }
}

# Layer resistance and capacitance, with M8 and M9 from the extraction rules
proc flow_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc flow_read_sdc {mode} {
  global design
  read_sdc sdc/${design}_${mode}.sdc
}

proc flow_micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc flow_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc flow_write {database} {
  file mkdir [file dirname $database]
  write_db $database.tmp
  file rename -force $database.tmp $database
}

# Bit names of a bus, lowest first
proc bus_bits {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly along one edge between two coordinates, each on a track
proc place_edge_pins {edge layer pins from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {north south}}]
  if {$vertical} {
    set origin [flow_micron [lindex [$grid getGridPatternX 0] 0]]
    set pitch [flow_micron [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [flow_micron [lindex [$grid getGridPatternY 0] 0]]
    set pitch [flow_micron [lindex [$grid getGridPatternY 0] 2]]
  }
  set width 0.024
  set length 0.6
  set count [llength $pins]
  set spacing [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $spacing}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    set inset [expr {$length / 2}]
    switch $edge {
      north {set location [list $along [expr {[flow_micron [$die yMax]] - $inset}]]}
      south {set location [list $along [expr {[flow_micron [$die yMin]] + $inset}]]}
      east {set location [list [expr {[flow_micron [$die xMax]] - $inset}] $along]}
      west {set location [list [expr {[flow_micron [$die xMin]] + $inset}] $along]}
    }
    if {$vertical} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Place cells in the free sites nearest a point, and fix them there
proc place_cells_near {names x y} {
  set block [ord::get_db_block]
  set target_x [flow_dbu $x]
  set target_y [flow_dbu $y]
  set reach [flow_dbu 20.0]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && abs([$box xMin] - $target_x) < 2 * $reach && abs([$box yMin] - $target_y) < 2 * $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sites {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $target_y) > $reach} {
      continue
    }
    set spacing [$row getSpacing]
    for {set left [$box xMin]} {$left < [$box xMax]} {incr left $spacing} {
      if {abs($left - $target_x) <= $reach} {
        lappend sites [list [expr {abs($left - $target_x) + abs([$box yMin] - $target_y)}] $left $row]
      }
    }
  }
  set sites [lsort -integer -index 0 $sites]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "place_cells_near: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set done 0
    foreach site $sites {
      lassign $site distance left row
      set box [$row getBBox]
      set bottom [$box yMin]
      if {$left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $taken {
        lassign $other x0 y0 x1 y1
        if {$left < $x1 && $x0 < $left + $width && $bottom < $y1 && $y0 < $bottom + $height} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
        set done 1
        break
      }
    }
    if {!$done} {
      error "place_cells_near: no free site for $name"
    }
  }
}
