# Quilotoa-RAB hand-off views

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

set handoff $build_dir/handoff
file mkdir $handoff
set view $::env(VIEW)

# Read the final database, or the one that STAGE names, with its SPEF
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
puts "handoff: $view view from $build_dir/$stage.odb"

# Abstract
if {$view eq "abstract"} {
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set full_lef $handoff/$design.full_obstruction.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  # Find the keep-out and the layers that the supply grid carries across it
  set keepout ""
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
  }
  if {$keepout eq ""} {
    error "handoff: no placement blockage, so no keep-out to leave open"
  }
  set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  set crossing_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box xMin] >= [$keepout xMax] || [$box yMin] >= [$keepout yMax]} {
          continue
        }
        if {[$box xMax] <= [$keepout xMin] || [$box yMax] <= [$keepout yMin]} {
          continue
        }
        lappend crossing_layers [[$box getTechLayer] getName]
      }
    }
  }
  set crossing_layers [lsort -unique $crossing_layers]
  puts "handoff: keep-out [lmap value $keepout_box {flow_micron $value}] um, crossed by the grid on $crossing_layers"

  # Open the keep-out in the whole-layer obstructions
  # The chip places its PLL there, so every layer that the grid does not
  # cross is obstructed only outside the keep-out, as two rectangles.
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMax] [$die yMax] [$keepout xMax] [$keepout yMax]] {flow_micron $value}] \
    die_x die_y keepout_x keepout_y
  set outside [format "     RECT  %g 0 %g %g ;\n     RECT  0 %g %g %g ;" \
    $keepout_x $die_x $die_y $keepout_y $keepout_x $die_y]
  set input [open $full_lef r]
  set output [open $handoff/$design.lef w]
  set in_obstruction 0
  set layer ""
  set opened {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && $layer ni $crossing_layers && [regexp {^\s*RECT\s+0\s+0\s} $line]} {
      set line $outside
      lappend opened $layer
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $full_lef
  if {![llength $opened]} {
    error "handoff: no whole-layer obstruction found to open at the keep-out"
  }
  puts "handoff: keep-out open on [llength $opened] layers: $opened"
  puts "handoff: wrote $handoff/$design.lef"
  exit
}

# Constraints of one mode, resolved
# The mode files take their port budgets from a helper of the sign-off tool,
# so the hand-off carries them with every reference pin written out. Both
# corners are loaded, as in the flow's reports, so that each reference pin
# is the register nearest the mean arrival at both.
set mode $::env(MODE)
if {$view eq "constraints"} {
  flow_open $build_dir/$stage.odb
  flow_set_rc
  set ::clock_tree_built 1
  read_spef $build_dir/$stage.spef
  flow_read_sdc $mode
  set written $handoff/${design}_$mode.sdc
  write_sdc -digits 4 $written.tmp

  # Drop the date line so that an unchanged database gives the same file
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
  puts "handoff: wrote $written"
  exit
}

# Timing model, one corner and one mode
# Each session loads one corner only. With both loaded, the fast view takes
# the slow clock-to-output, which would hide hold misses at the chip level.
set corner $::env(CORNER)
set corner_name [dict get $kit_corners $corner]
define_corners $corner
foreach lib [kit_cell_libs $corner_name] {
  read_liberty $lib
}
read_liberty [kit_sram_view $corner_name]
read_db $build_dir/$stage.odb
flow_set_rc
set ::clock_tree_built 1
read_spef $build_dir/$stage.spef

# Hold back the port drivers and loads
# The mode file is read with set_driving_cell and set_load left out, because
# the timer has no command that removes a driving cell once it is set.
# write_timing_model would count the driving cell of a clock port into every
# arc, about 25 ps, and the chip adds its own driver in front of the pin, so
# hold read from the model would come out that much better than flat timing.
# A load would likewise be added to the one that the tables are indexed by.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  puts "handoff: left out set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
}
rename set_load handoff_set_load
proc set_load {args} {
  puts "handoff: left out set_load [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
}

# Move the generated clocks for the model
# write_timing_model relates arcs only to clocks defined on ports, and gives
# a port clock tree paths only while it carries one clock. clk_core,
# generated at the mux output, therefore takes its source port over, which
# gives it the same propagated latency, and its master stays as a virtual
# clock for the constraints that name it. egress_clk, generated on its own
# port, becomes a virtual clock, so that its port gets an arc from the PLL
# clock instead of one from itself.
rename create_generated_clock handoff_create_generated_clock
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
  set master [lindex $args [expr {[lsearch -exact $args -master_clock] + 1}]]
  set period [get_property [get_clocks $master] period]
  set target [lindex $args end]
  if {[lsearch -exact $args -combinational] < 0} {
    error "handoff: $name is not a combinational generated clock"
  }
  if {[sta::object_type $target] eq "Pin"} {
    puts "handoff: clock $name on [get_full_name $source] in place of [get_full_name $target], $master virtual"
    delete_clock [get_clocks $master]
    create_clock -name $master -period $period
    create_clock -name $name -period $period $source
  } else {
    puts "handoff: virtual clock $name in place of port [get_full_name $target]"
    create_clock -name $name -period $period
    lappend ::forwarded [list [get_full_name $target] $master]
  }
}
set forwarded {}
flow_read_sdc $mode
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
rename set_load {}
rename handoff_set_load set_load
rename create_generated_clock {}
rename handoff_create_generated_clock create_generated_clock

# Disable the closed leg's gate
# write_timing_model traces a clock past a set_sense stop, so the PLL pin
# of the closed leg would take the core tree's latency as its own.
if {$mode ne "shift"} {
  set closed_gate [dict get {full u_clock_mux.u_gate_lo.u_icg reduced u_clock_mux.u_gate_hi.u_icg} $mode]
  set_disable_timing -from CLK -to GCLK [get_cells $closed_gate]
  puts "handoff: disabled $closed_gate from CLK to GCLK"
}

# Write the model
set model_name ${design}_${mode}_$corner_name
set model $handoff/$model_name.lib
write_timing_model -library_name $model_name -cell_name $design $model.tmp

# Mend the arcs of the forwarded clock
# write_timing_model fills the transition that an edge arc never makes (a
# fall after a rising edge of a clock that is not inverted) with whatever it
# finds, from a few ps to 1e15, so each edge arc keeps the one transition
# that it makes. An arc from another pin, or a second arc of one edge, would
# mean that a clock still passes the closed leg's gate.
set keep {}
foreach entry $forwarded {
  lassign $entry port master
  set sources [lmap pin [get_property [get_clocks $master] sources] {get_full_name $pin}]
  dict set keep $port $sources
  puts "handoff: $port keeps its arcs from $sources"
}
set input [open $model.tmp r]
set lines [split [read $input] "\n"]
close $input
set output [open $model w]
set port ""
set group {}
set depth 0
set mended 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port [expr {[dict exists $keep $name] ? $name : ""}]
  }
  if {$port ne "" && $depth == 0 && [regexp {^\s*timing\(\)} $line]} {
    set depth 1
    set group [list $line]
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group "\n"]
    regexp {related_pin : "([^"]+)"} $text -> related
    regexp {timing_type : (\w+)} $text -> type
    if {$related ni [dict get $keep $port] || [info exists kept($port,$related,$type)]} {
      error "handoff: $port has a further $type arc from $related"
    }
    set kept($port,$related,$type) 1
    incr mended
    set other [dict get {rising_edge fall falling_edge rise} $type]
    regsub [format {\s*cell_%s\([^)]*\) \{[^\}]*\}} $other] $text "" text
    regsub [format {\s*%s_transition\([^)]*\) \{[^\}]*\}} $other] $text "" text
    puts $output $text
    continue
  }
  puts $output $line
}
close $output
file delete $model.tmp
puts "handoff: mended $mended arcs of the forwarded clock"
puts "handoff: wrote $model"

# Early timing model
# write_timing_model takes each clock-to-output table from the latest path,
# so hold at the chip's inputs would read too well from it. The early model
# repeats the late one with every output arc measured on the earliest path at
# each load of its table, and the chip reads it with read_liberty -min. Both
# are measured without the block's derates, as write_timing_model writes
# them. The scan outputs' false path of the functional modes is lifted here,
# because the late model has their arcs too. Their late arcs come out up to
# a few ps off the written ones, so they are reported apart and not held to
# the match, since no functional mode times them.
unset_timing_derate
set lifted {}
if {$mode ne "shift"} {
  unset_path_exceptions -to [get_ports scan_out*]
  set lifted [lmap port [get_ports scan_out*] {get_full_name $port}]
}

# List the output arcs of the late model
set input [open $model r]
set text [read $input]
close $input
set arcs {}
set port ""
set direction ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {$direction eq "output" && [regexp {timing_type : (rising|falling)_edge;} $line -> edge]} {
    lappend arcs [list $port $related $edge]
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set loads [lmap value [split $index ","] {string trim $value}]
  }
}
puts "handoff: measuring [llength $arcs] output arcs at [llength $loads] loads"

# Measure every arc at every load
# Each arc takes the earliest and the latest over the clocks of its port,
# which leaves out the virtual masters of the moved clocks.
# The forwarded clock reaches egress_clk with no check, so an arc with no
# constrained path is measured on its unconstrained one.
set outputs [all_outputs]
set mismatch 0
foreach load $loads {
  set_load $load $outputs
  foreach arc $arcs {
    lassign $arc port related edge
    set clocks {}
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual]
          && $related in [lmap pin [get_property $clock sources] {get_full_name $pin}]} {
        lappend clocks $clock
      }
    }
    foreach transition {rise fall} {
      foreach delay {min max} {
        set arrival ""
        foreach clock $clocks {
          set launch [dict get {rising rise falling fall} $edge]
          set offset [expr {$edge eq "rising" ? 0.0 : [get_property $clock period] / 2.0}]
          set paths [find_timing_paths -${launch}_from $clock -${transition}_to [get_ports $port] \
                       -path_delay $delay -group_path_count 1]
          if {![llength $paths]} {
            set paths [find_timing_paths -${launch}_from $clock -${transition}_to [get_ports $port] \
                         -path_delay $delay -group_path_count 1 -unconstrained]
          }
          foreach path $paths {
            set value [expr {[get_property [lindex [get_property $path points] end] arrival] - $offset}]
            if {$arrival eq "" || ($delay eq "min" ? $value < $arrival : $value > $arrival)} {
              set arrival $value
            }
          }
        }
        set measured($port,$related,$edge,$transition,$delay,$load) $arrival
      }
      set measured($port,$related,$edge,$transition,slew,$load) \
        [get_property [get_ports $port] slew_min_$transition]
    }
  }
}

# Write the early model
# Each table of an output arc takes the earliest arrivals, or the earliest
# port slews for a transition table. The late arcs are measured the same way
# and must match the written ones within 1 ps, which shows that the arrivals
# are read as write_timing_model reads them. One case differs, at the
# table's smallest load alone: there the timer gives the arrival that it
# gives with no load set, on the output net's extracted wire, and from the
# next load on it times the load alone, as write_timing_model does at every
# load (plane0_credit on route-6: 2.61 fF on the net, 3.6 ps later than the
# late model at 1.44 fF, within 0.4 ps at every larger load). There the
# early value is moved earlier by the same amount, so that it stands on the
# late model's footing, and each such entry is printed. A measured arc
# earlier than the written one by more than 1 ps, or any difference at a
# larger load, still stops the view.
set output [open $handoff/${model_name}_early.lib w]
set port ""
set direction ""
set type ""
array set worst {timed 0.0 lifted 0.0}
array set worst_arc {timed none lifted none}
set missing 0
set moved 0
foreach line [split $text "\n"] {
  if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
    set line "$head${name}_early$tail"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set edge [lindex [split $type _] 0]
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> first second]} {
    set table [expr {$second eq "transition" ? "slew,$first" : "delay,$second"}]
  } elseif {$direction eq "output" && $type in {rising_edge falling_edge}
            && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
    lassign [split $table ,] kind transition
    set early {}
    foreach load $loads late [split $values ,] {
      set key $port,$related,$edge,$transition
      if {$kind eq "delay"} {
        set value $measured($key,min,$load)
        if {$value eq "" || $measured($key,max,$load) eq ""} {
          incr missing
          puts "handoff: no path for $port from $related ($edge edge, $transition) at $load fF"
          set value 0.0
        } else {
          set offset [expr {$measured($key,max,$load) - $late}]
          if {$load == [lindex $loads 0] && $offset > 1.0} {
            set value [expr {$value - $offset}]
            incr moved
            puts [format "handoff: %s from %s (%s edge, %s) at %s fF reads %.2f ps over the late model, early value moved by as much" \
              $port $related $edge $transition $load $offset]
            set offset 0.0
          }
          set difference [expr {abs($offset)}]
          set group [expr {$port in $lifted ? "lifted" : "timed"}]
          if {$difference > $worst($group)} {
            set worst($group) $difference
            set worst_arc($group) "$port from $related ($edge edge, $transition) at $load fF"
          }
        }
      } else {
        set value $measured($key,slew,$load)
      }
      lappend early [format %.5f $value]
    }
    set line "$head[join $early ,]$tail"
  }
  puts $output $line
}
close $output
if {$missing} {
  error "handoff: $missing table entries of the early model have no path"
}
puts [format "handoff: late arcs measured again within %.3f ps of the written ones (%s), %d early values moved at the smallest load" \
  $worst(timed) $worst_arc(timed) $moved]
puts [format "handoff: scan output arcs under the lifted false path within %.3f ps (%s)" \
  $worst(lifted) $worst_arc(lifted)]
if {$worst(timed) > 1.0} {
  error "handoff: the late arcs differ from write_timing_model's, so the early arcs can't be trusted"
}
puts "handoff: wrote $handoff/${model_name}_early.lib"
