# Clock insertion delay and skew of one mode and corner

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl

set database $::env(DATABASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit 350.0
set skew_limit 80.0
puts "clock_tree: $database, $mode mode, $corner corner"

# Read the Liberty of one corner only
# A session with both corners loaded gives the tree latencies that mix them.
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
read_liberty [kit_sram_view $corner]
read_db $database
flow_set_rc
set block [ord::get_db_block]

# Count the tree's buffers
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
puts "clock_tree: $tree_buffers clock tree buffers"
if {$tree_buffers == 0} {
  puts "clock_tree: FAIL, $database holds no clock tree"
  exit 1
}

# Time with the built tree
set ::clock_tree_built 1
flow_read_sdc $mode

# Extract a routed database, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(GLOBAL_ROUTE_SPEF)] && $::env(GLOBAL_ROUTE_SPEF) ne ""} {
  puts "clock_tree: reading the global-route estimate $::env(GLOBAL_ROUTE_SPEF)"
  read_spef $::env(GLOBAL_ROUTE_SPEF)
} elseif {$routed} {
  set spef $::env(SPEF)
  puts "clock_tree: extracting the routed wires into $spef"
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  puts "clock_tree: estimating wires from placement"
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Latest arrival of a clock's rising edge at a pin, empty if it has none
proc rise_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Skew of one clock as report_clock_skew gives it, less its uncertainty
# The -clocks option of report_clock_skew fails in this OpenROAD build, so
# the report of every clock is read and the clock's own block kept.
proc reported_skew {clock} {
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  set text [sta::redirect_string_end]
  set current ""
  set skew ""
  set uncertainty 0.0
  set lines {}
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> current]} {
      continue
    }
    if {$current ne $clock || [string trim $line] eq ""} {
      continue
    }
    lappend lines $line
    if {[regexp {latency (\S+) [v^]$} $line -> pin]} {
      lappend ends $pin
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+clock uncertainty} $line -> value]} {
      set uncertainty $value
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value]} {
      set skew $value
    }
  }
  if {$skew eq ""} {
    return ""
  }
  return [list [expr {$skew - $uncertainty}] $skew $uncertainty [join $lines "\n"] $ends]
}

# Clock gates among the pins that report_clock_skew names
proc gate_pins {names} {
  set gates {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [string match ICG* [[[$pin instance] cell] name]]} {
      lappend gates $name
    }
  }
  return $gates
}

# Hold the register and SRAM clock pins to the slew limit at TT
# The limit is the specification's for ASAP7 clock pins at the typical
# corner. Clock gates' own pins are not held to it. Sessions at SS and FF
# skip it.
set misses 0
if {$corner eq "TT"} {
  set slew_limit 60.0
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock_tree: worst clock-pin slew %.1f ps at %s, %d of %d pins over %.0f ps" \
    $worst $worst_pin $over $count $slew_limit]
  puts [format "FIGURE clock_slew_ps_%s_tt %.1f" $mode $worst]
  if {$over > 0} {
    puts [format "clock_tree: FAIL, %d clock pins over %.0f ps of slew at TT" $over $slew_limit]
    exit 1
  }
  puts "clock_tree: PASS, $mode mode at $corner"
  exit 0
}

# Measure each tree from its root
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_clock_pins [get_pins "[$inst getName]/clk"]
  }
}
foreach {clock root} {clk_core u_clock_mux.u_or/Y clk_fab clk_fab} {
  set root_pin [sta::get_port_pin_error root $root]
  set root_time [rise_arrival $root_pin $clock]
  if {$root_time eq ""} {
    puts "clock_tree: FAIL, $clock has no arrival at $root"
    incr misses
    continue
  }

  # Collect the register and macro clock pins of the clock
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $sram_clock_pins {
    if {[rise_arrival $pin $clock] ne ""} {
      lappend sinks $pin
    }
  }

  # Find the earliest and latest sink
  set earliest ""
  set latest ""
  set missing 0
  foreach pin $sinks {
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      incr missing
      continue
    }
    set time [expr {$time - $root_time}]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  if {$latest eq "" || $missing > 0} {
    puts "clock_tree: FAIL, $clock reaches [llength $sinks] sinks, $missing of them without an arrival"
    incr misses
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set reported [reported_skew $clock]
  puts [format "clock_tree: %s from %s, %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock $root [llength $sinks] {*}$earliest {*}$latest]
  foreach pin $sram_clock_pins {
    set time [rise_arrival $pin $clock]
    if {$time ne ""} {
      puts [format "clock_tree: %s at %s %.1f ps" $clock [get_full_name $pin] [expr {$time - $root_time}]]
    }
  }

  # Hold the figures to the limits
  set key "${clock}_${mode}_[string tolower $corner]"
  puts [format "FIGURE clock_insertion_ps_%s %.1f" $key $insertion]
  puts [format "FIGURE clock_skew_ps_%s %.1f" $key $skew]
  if {$reported ne ""} {
    lassign $reported report_skew report_total report_uncertainty report_text report_ends
    puts "clock_tree: report_clock_skew of $clock"
    puts $report_text
    puts [format "clock_tree: %s report_clock_skew %.1f ps, of which %.1f ps is clock uncertainty" \
      $clock $report_total $report_uncertainty]
    puts [format "FIGURE clock_skew_reported_ps_%s %.1f" $key $report_skew]
  }
  if {$insertion > $insertion_limit} {
    puts [format "clock_tree: FAIL, %s insertion delay %.1f ps is over %.0f ps" $clock $insertion $insertion_limit]
    incr misses
  }
  if {$skew > $skew_limit} {
    puts [format "clock_tree: FAIL, %s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit]
    incr misses
  }

  # Hold report_clock_skew's figure only between sinks of the tree
  # Its worst pair often ends at a clock gate's clock pin, which the tree
  # reaches ahead of the registers behind the gate by design. Such a figure
  # is printed and left to timing.
  if {$reported eq ""} {
    puts "clock_tree: FAIL, report_clock_skew gave no figure for $clock"
    incr misses
  } elseif {[llength [gate_pins $report_ends]]} {
    puts "clock_tree: $clock report_clock_skew ends at the clock gate [join [gate_pins $report_ends] ", "], so it is not held to the skew limit"
  } elseif {$report_skew > $skew_limit} {
    puts [format "clock_tree: FAIL, %s skew of report_clock_skew %.1f ps is over %.0f ps" $clock $report_skew $skew_limit]
    incr misses
  }
}

# Hold the egress port registers to their spread about the mean
# They launch the egress outputs or capture egress_ready. The limit is 5% of
# the clk_core period, as the specification's port skew for ASAP7.
set egress_outputs [get_ports {egress_valid egress_data* egress_ctx* egress_seq* egress_pair egress_beat* egress_eop*}]
set port_pins {}
foreach pin [concat [get_fanin -to $egress_outputs -startpoints_only -flat] \
    [get_fanout -from [get_ports egress_ready] -endpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $clock_pin] == 1} {
    dict set port_pins [get_full_name $cell] $clock_pin
  }
}
set root_time [rise_arrival [get_pins u_clock_mux.u_or/Y] clk_core]
set arrivals {}
foreach {name pin} $port_pins {
  set time [rise_arrival $pin clk_core]
  if {$time ne ""} {
    lappend arrivals [list [expr {$time - $root_time}] $name]
  }
}
set port_limit [expr {0.05 * [get_property [get_clocks clk_core] period]}]
if {[llength $arrivals] == 0} {
  puts "clock_tree: FAIL, no egress port register has a clk_core arrival"
  incr misses
} else {
  set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / double([llength $arrivals])}]
  set spread 0.0
  set spread_name ""
  set port_over 0
  foreach entry $arrivals {
    lassign $entry time name
    set offset [expr {abs($time - $port_mean)}]
    if {$offset > $port_limit} {
      incr port_over
    }
    if {$offset > $spread} {
      set spread $offset
      set spread_name $name
    }
  }
  puts [format "clock_tree: %d egress port registers, mean %.1f ps, farthest %.1f ps from it at %s, %d over %.1f ps" \
    [llength $arrivals] $port_mean $spread $spread_name $port_over $port_limit]
  puts [format "FIGURE port_spread_ps_clk_core_%s_%s %.1f" $mode [string tolower $corner] $spread]
  if {$spread > $port_limit} {
    puts [format "clock_tree: FAIL, egress port registers spread %.1f ps from their mean, over %.1f ps" $spread $port_limit]
    incr misses
  }
}

# Print the worst slack with these trees, for the record only
puts [format "FIGURE setup_slack_ps_%s_%s %.1f" $mode [string tolower $corner] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE hold_slack_ps_%s_%s %.1f" $mode [string tolower $corner] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$misses > 0} {
  puts "clock_tree: FAIL, $misses misses in $mode mode at $corner"
  exit 1
}
puts "clock_tree: PASS, $mode mode at $corner"
