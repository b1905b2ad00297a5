# Quilotoa-RAB timing ECO on the routed database, one corner a session

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Load one corner only, so that egress_clk's latency is that corner's
set corner $::env(CORNER)
flow_open_corner $build_dir/$::env(INPUT).odb $corner
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc full
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set output $build_dir/$::env(OUTPUT).odb
file mkdir $build_dir/reports

# Note each signal net's pins and their places
# A flavour swap keeps the cell's layout, so the master is noted without its
# flavour and a swapped cell's nets keep their wires.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} kind
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/$kind
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Time on the input's parasitics
# The extractor writes each net's wire again as an ordered path, without the
# router's patch rectangles, so the session takes the input's SPEF when there
# is one and extracts only after the database is written.
set input_spef $build_dir/$::env(INPUT).spef
define_process_corner -ext_model_index 0 X
if {[file exists $input_spef]} {
  read_spef $input_spef
} else {
  puts "eco: no $input_spef; extracting, which writes the kept nets' wires again without patches"
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
}
report_worst_slack -max
report_worst_slack -min
report_tns
set before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair setup at SS, then hold at this corner, on the extracted wires
# REPAIR=hold leaves setup alone, for a hold round after the
# threshold-voltage ECO. REPAIR=list puts hold buffers in front of the
# endpoints that the slack lists in HOLD_LISTS name, at every corner and
# mode at once, with no repair run. REPAIR=design repairs slew on the
# input's extracted wires first, with the flow's slew margin: the design
# repair at global route saw their estimate, and the routed wires of some
# nets came out far slower (route-7: a scan flop's QN on 32 fF of wire to
# loads 45 um away, 499 ps of slew at SS). REPAIR=size then repairs setup at
# SS by flavour, size and pin swaps alone, with a margin for the new route:
# no buffer is taken out, so the hold buffers of the global route stay.
set repair [expr {[info exists ::env(REPAIR)] ? $::env(REPAIR) : "setup hold"}]

# Pins over the slew limit less the margin, on the wires as annotated
# The limit is the kit Liberty's 320 ps; the SDC sets none.
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# Next larger cell of the same kind and flavour, or ""
# The kind is the name before its drive (BUF of BUFx2, AOI221 of AOI221x1),
# so the ports match; sta::find_equiv_cells crashed this OpenROAD build.
proc larger_cell {lib_cell} {
  global repair_dont_use
  set name [get_name $lib_cell]
  if {![regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} $name -> kind drive fraction flavour]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  foreach other [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
    set other_name [get_name $other]
    if {![regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?f?_ASAP7_75t_} $other_name -> other_kind] || $other_kind ne $kind} {
      continue
    }
    set barred 0
    foreach pattern $repair_dont_use {
      if {[string match $pattern $other_name]} {
        set barred 1
      }
    }
    set other_area [get_property $other area]
    if {!$barred && $other_area > $area && ($best eq "" || $other_area < [get_property $best area])} {
      set best $other
    }
  }
  return $best
}

# Register or clock gate, by the kit's names
proc sequential {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]
}

# Repair slew on the extracted wires by upsizing each slow net's driver
# repair_design takes the wires of the nets that it looks at from an
# estimate, not from the SPEF (EST-0027, wire load models, in this
# session): on route-7's first ECO database it reported 101 misses, put in
# 65 buffers, and left 18 pins over 320 ps as they were, among them the
# loads of net17376, a BUFx2 on 33.7 fF of wire at 361 ps. A larger driver
# keeps the routed wire, whose extracted load the timer goes on reading.
# Three rounds; clock nets are left to the tree, and a net whose driver is
# the largest of its kind is left to the buffer below. So is a register or
# clock gate in a round that keeps the other wires (KEEP_SIZE): a larger
# register changes its scan enable and clock nets, which such a round then
# routes again whole.
proc upsize_slow_drivers {margin keep_size} {
  set limit [expr {320.0 * (100.0 - $margin) / 100.0}]
  set upsized 0
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slow_pins $limit]
    set drivers {}
    dict for {name slew} $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
      }
    }
    puts "eco: slew round $round: [dict size $pins] pins over [format %.0f $limit] ps, [dict size $drivers] drivers"
    set changed 0
    dict for {inst pin} $drivers {
      set cell [get_cells $inst]
      set lib_cell [get_lib_cells -of_objects $cell]
      set larger [expr {$keep_size && [sequential [get_name $lib_cell]] ? "" : [larger_cell $lib_cell]}]
      if {$larger eq ""} {
        if {$round == 3} {
          puts "eco: slew: $inst ([get_name $lib_cell]) is a register held at its size or the largest of its kind, $pin left at [dict get $pins $pin] ps"
        }
        continue
      }
      replace_cell $cell $larger
      incr changed
    }
    incr upsized $changed
    if {$changed == 0} {
      break
    }
  }
  # Buffer the nets still over 320 ps at their driver
  # A BUFx4f of the driver's flavour beside it takes the routed wire.
  set buffered 0
  dict for {name slew} [slow_pins 320.0] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
    lassign [$inst getLocation] x y
    insert_buffer -net [get_full_name $net] -buffer_cell [get_lib_cells */BUFx4f_ASAP7_75t_$flavour] \
      -location [list [flow_micron $x] [flow_micron $y]] -buffer_name eco_slew_$buffered
    puts "eco: slew: $name at $slew ps, buffered at its driver [$inst getName]"
    incr buffered
  }
  set left [slow_pins 320.0]
  puts "eco: slew: $upsized drivers upsized, $buffered nets buffered, [dict size $left] pins left over 320 ps,\
    [dict size [slow_pins $limit]] over [format %.0f $limit] ps"
  set_max_transition 320.0 [current_design]
}
if {"design" in $repair} {
  upsize_slow_drivers $repair_slew_margin [expr {"keep" in $repair}]
}
# Keep registers and clock gates at their size when other wires are kept
# Their flavour may change, which keeps the layout.
if {"keep" in $repair} {
  set held {}
  foreach kind {DFF SDF DHL DLL ICG} {
    lappend held {*}[get_cells -quiet * -filter "ref_name =~ ${kind}*"]
  }
}
if {$corner eq "slow" && "size" in $repair} {
  if {"keep" in $repair} {
    set_dont_touch $held
  }
  repair_timing -setup -skip_last_gasp -sequence "vt_swap,sizeup,swap" -setup_margin 5 \
    -repair_tns 100 -max_iterations 300 -verbose
  if {"keep" in $repair} {
    unset_dont_touch $held
  }
}
if {$corner eq "slow" && "setup" in $repair} {
  repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 25 \
    -max_iterations 100 -verbose
}
if {"hold" in $repair && [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
  puts "eco: hold repair stopped: $message"
}
if {"list" in $repair} {
  source flow/quilotoa_rab/hold_insert.tcl
  hold_insert [glob $::env(HOLD_LISTS)/*.txt]
}

# Legalize only the new and resized cells
# Lock by the list of cells taken before the repair, so that new buffers and
# resized cells are free to move.
set locked {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr free
  }
}
puts "eco: $free new or resized cells to legalize, [llength $locked] locked"
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Clear the wires of every net whose pins changed, and route them again
set after [net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again at the $corner corner"
global_route -end_incremental

# REPAIR=list routes every net again, on the guides of the global route
# The detailed router on a routed database does not keep the wires of the
# nets around the changed ones: on route-6 with 682 hold buffers it took
# every net up again from its guide against the old wires, and counted
# 1.9 million violations in its first pass. With every wire cleared it
# routes the whole block as the route stage does. REPAIR=keep, for a second
# round of a few hundred changed nets, keeps every other wire: on route-7's
# first ECO database, 619 nets routed in 27 minutes with 0 violations.
if {"list" in $repair && "keep" ni $repair} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: cleared the wires of $cleared nets, all to route again"
  set changed $cleared
}
# Route the changed nets
# With REPAIR=keep the router can stop with DRT-1231, a pin without an access
# point among the kept wires (route-8's second round, at scan enable pins of
# registers that the round had not changed). The error comes from one of
# the router's workers, and the others go on routing after it has reached
# this script, so no second route is started in the same session: the stage
# stops, and a round that stops so is run without REPAIR=keep.
if {$changed > 0} {
  detailed_route -output_drc $build_dir/reports/$::env(OUTPUT)_drc.rpt -or_seed 1 -verbose 1
}

# Write the database, then time the result on its own wires
flow_write $output
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
