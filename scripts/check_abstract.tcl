# Port slack of the block, from its timing model or its netlist

source flow/lib/kit.tcl
source flow/quilotoa_rab/setup.tcl

set view $::env(VIEW)
set corner $::env(CORNER)
set mode $::env(MODE)
set constraints $::env(SDC)
set table $::env(TABLE)
puts "check_abstract: $view view, $mode mode, corner $corner"

# Read one corner
foreach lib [kit_cell_libs [dict get $kit_corners $corner]] {
  read_liberty $lib
}
read_liberty [kit_sram_view [dict get $kit_corners $corner]]

# Link the model in its wrapper, or the netlist on its own
# The model comes as a late and an early view of one cell.
# The netlist is not wrapped, because read_spef -path leaves the nets that
# reach the block's ports without parasitics once a wrapper joins them (the
# scan_clk net lost 20 fF and 16.6 ps of wire). The wrapper passes every
# port straight through, so both views see the same ports.
if {$view eq "abstract"} {
  read_liberty -max $::env(LIBERTY)
  read_liberty -min $::env(EARLY_LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
} else {
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
}

# Take the clocks and case analysis from the block's resolved constraints
# The netlist view also takes the block's own clock structure: clk_core at
# the mux output, the closed leg and the scan muxes. The model has all of
# it inside its arcs, so the abstract view takes only the port clocks.
# Neither view is derated, because write_timing_model writes the arcs
# without the block's derates.
set port_clocks {}
set clock_ports {}
set channel [open $constraints r]
while {[gets $channel line] >= 0} {
  set command [lindex [split $line] 0]
  if {$command eq "create_clock"} {
    eval $line
    regexp {\-name (\S+)} $line -> name
    lappend port_clocks $name
    if {![regexp {get_ports \{([^\}]+)\}\]$} $line -> port]} {
      error "check_abstract: no port in $line"
    }
    dict set clock_ports $name $port
  } elseif {$command eq "set_case_analysis"} {
    eval $line
  } elseif {$view eq "netlist" && $command in {set_sense set_disable_timing}} {
    eval $line
  } elseif {$view eq "netlist" && $command eq "create_generated_clock" && [regexp {get_pins \{[^\}]*\}\]$} $line]} {
    eval $line
    regexp {\-name (\S+)} $line -> name
    if {![regexp {\-master_clock \[get_clocks \{([^\}]+)\}\]} $line -> master] || ![dict exists $clock_ports $master]} {
      error "check_abstract: no port clock as the master in $line"
    }
    dict set clock_ports $name [dict get $clock_ports $master]
  }
}
close $channel
if {![llength $port_clocks]} {
  error "check_abstract: no port clock in $constraints"
}
set_propagated_clock [all_clocks]
puts "check_abstract: port clocks $port_clocks"

# Load the outputs
# The inputs, clocks included, are left undriven in both views, because the
# models are written from ideal edges at the ports and carry no input slew.
# A driving cell here would reach the netlist through its nets and slews,
# but the model only as one lumped delay in front of the pin.
set_load 5.0 [all_outputs]

# Constrain every port at zero delay
# Only the difference between the two views counts, so every port takes
# zero delay against the clock of its side.
set functional [expr {$mode ne "shift"}]
set core_clock [dict get {full pll_hi reduced pll_lo shift scan_clk} $mode]
set fabric_clock [expr {$functional ? "clk_fab" : "scan_clk"}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $port_clocks $name] >= 0 || $name in {test_mode scan_en}} {
    continue
  }
  if {[string match egress_* $name] || [regexp {^scan_(in|out)\[(8|9|1[0-5])\]$} $name]} {
    set clock $core_clock
  } else {
    set clock $fabric_clock
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0.0 $port
  } else {
    set_output_delay -clock $clock 0.0 $port
  }
}

# Leave out the paths that the block's mode leaves out
# The resets are bounded without a hold check, and the chains carry no
# functional path.
set_false_path -hold -from [get_ports {fab_rst_n core_rst_n}]
if {$functional} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Write the slack at every port
# A port that no path reaches shows "-" for its slack. The netlist gives a
# port that is joined to nothing a slack of zero, so such a port is found
# by its paths first.
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  return [format %.2f $slack]
}
set output [open $table.tmp w]
set timed 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  if {[lsearch -exact $port_clocks $port] >= 0} {
    continue
  }
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set paths [find_timing_paths -from $object -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $object -group_path_count 1]
  }
  if {[llength $paths]} {
    set setup [port_slack $object slack_max]
    set hold [port_slack $object slack_min]
  } else {
    set setup -
    set hold -
  }
  puts $output "$port [get_property $object direction] $setup $hold"
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
}
close $output
file rename -force $table.tmp $table
puts "check_abstract: $timed ports timed, table in $table"

# Report the clock latency from the ports to the registers
if {$view eq "netlist"} {
  set latency [file rootname $table].latency.txt
  report_clock_latency -clocks [all_clocks] -digits 1 > $latency
  puts "check_abstract: clock latency in $latency"
}

# Write the clock tree paths
# Each row gives a clock port's earliest (min) or latest (max) latency to
# the clock pins of registers and SRAMs, clock gates left out, for one edge
# at the port and one transition at the pin.
set tree [file rootname $table].tree.txt
set output [open $tree.tmp w]
set rows 0

# Read them from both models
# A positive-unate path gives the same transition at the pin as at the port
# and a negative-unate path the opposite one.
if {$view eq "abstract"} {
  foreach {model path} [list late $::env(LIBERTY) early $::env(EARLY_LIBERTY)] {
    set input [open $path r]
    set pin ""
    set sense ""
    set type ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
      } elseif {[regexp {^\s*clock : true;} $line]} {
        puts $output "$model clock $pin"
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set sense ""
        set type ""
      } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> sink]} {
      } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> delay] && [regexp {^\s*values\(} $line]} {
        if {![regexp {^\s*values\("([-+0-9.eE]+)"\);\s*$} $line -> value]
            || $sense ni {positive_unate negative_unate}} {
          error "check_abstract: unread clock tree path of $pin in $path: $line"
        }
        set source [expr {$sense eq "positive_unate" ? $sink : [dict get {rise fall fall rise} $sink]}]
        puts $output [format "%s path %s %s %s %s %.2f" $model $pin $delay $source $sink $value]
        incr rows
      }
    }
    close $input
  }
}

# Measure them on the netlist
# A generated clock counts from its master's port. A clock counts only
# where it arrives as a clock: past a set_sense stop it goes on as data,
# which write_timing_model counts too.
if {$view eq "netlist"} {
  foreach clock $port_clocks {
    puts $output "netlist clock [dict get $clock_ports $clock]"
  }
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach delay {min max} {
      foreach sink {rise fall} {
        set paths [$vertex path_iterator $sink $delay]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
            continue
          }
          if {![dict exists $clock_ports $clock]} {
            error "check_abstract: clock $clock at [get_full_name $pin] has no port"
          }
          set source [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
          set key [list [dict get $clock_ports $clock] $delay $source $sink]
          if {![dict exists $found $key]
              || ($delay eq "min" ? $value < [dict get $found $key] : $value > [dict get $found $key])} {
            dict set found $key $value
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $found {
    puts $output [format "netlist path %s %.2f" $key $value]
    incr rows
  }
}
close $output
file rename -force $tree.tmp $tree
puts "check_abstract: $rows clock tree paths, table in $tree"
