# Quilotoa-RAB hold buffers by endpoint, from the slack lists of hold_list.tcl
#
# Each endpoint whose hold slack is under the target at some corner, in some
# mode, gets a chain of delay buffers in front of its pin, as many as the
# worst corner needs at the buffer's least delay there. The chain is cut to
# what the endpoint's setup slack at SS, in every mode, pays for at the
# buffer's greatest delay there, with a guard left. Asynchronous pins, clock
# pins and output ports are listed and left alone.

# Buffer and its delay (ps)
# The least delays are the shortest input-to-output arrival step of the 662
# buffers of the hold ECO on route-7, on extracted wires, one corner a
# session (10.7, 14.6 and 21.2 ps), rounded down. The greatest is the kit's
# RVT Liberty at SS at a load of one buffer input and a short wire. The
# target leaves room for the whole block's new route.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_least {slow 21.0 typical 14.5 fast 10.5}
set hold_buffer_greatest 36.0
set hold_target 4.0
set hold_setup_guard 15.0

# Read the lists: worst hold slack per corner, worst setup slack at SS
# A setup slack that no slow list gives is at least the lists' bound.
proc hold_read_lists {files} {
  set hold {}
  set setup {}
  set setup_bound ""
  foreach file $files {
    set channel [open $file r]
    set corner ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^# hold_list: \S+ \S+ at (\w+), .* setup under (\S+) ps} $line -> corner bound]} {
        if {$corner eq "slow"} {
          set setup_bound [expr {$setup_bound eq "" ? $bound : min($setup_bound, $bound)}]
        }
        continue
      }
      if {$corner eq ""} {
        error "hold_insert: $file has no header"
      }
      if {![regexp {^endpoint (\S+) (\S+) (\S+)$} $line -> pin hold_slack setup_slack]} {
        error "hold_insert: $file: unparsed line: $line"
      }
      if {$hold_slack ne "-"} {
        set key $pin,$corner
        if {![dict exists $hold $key] || $hold_slack < [dict get $hold $key]} {
          dict set hold $key $hold_slack
        }
      }
      if {$corner eq "slow" && $setup_slack ne "-"} {
        if {![dict exists $setup $pin] || $setup_slack < [dict get $setup $pin]} {
          dict set setup $pin $setup_slack
        }
      }
    }
    close $channel
  }
  if {$setup_bound eq ""} {
    error "hold_insert: no list at the slow corner, so no setup slack to spend"
  }
  return [list $hold $setup $setup_bound]
}

# Buffers that each endpoint needs and may take
proc hold_plan {hold setup setup_bound} {
  global hold_buffer_least hold_buffer_greatest hold_target hold_setup_guard
  set need {}
  dict for {key slack} $hold {
    lassign [split $key ,] pin corner
    set count [expr {int(ceil(($hold_target - $slack) / [dict get $hold_buffer_least $corner]))}]
    if {$count > 0 && (![dict exists $need $pin] || $count > [dict get $need $pin])} {
      dict set need $pin $count
    }
  }
  set plan {}
  dict for {pin count} $need {
    set budget [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : $setup_bound}]
    set allowed [expr {int(floor(($budget - $hold_setup_guard) / $hold_buffer_greatest))}]
    dict set plan $pin [list $count [expr {max(0, min($count, $allowed))}]]
  }
  return $plan
}

# Insert each chain at its pin
proc hold_insert {files} {
  global hold_buffer
  lassign [hold_read_lists $files] hold setup setup_bound
  set plan [hold_plan $hold $setup $setup_bound]
  set inserted 0
  set pins 0
  set cut 0
  set skipped 0
  set index 0
  foreach pin [lsort [dict keys $plan]] {
    lassign [dict get $plan $pin] count allowed
    # Names as the timer writes them; odb escapes the brackets
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      if {[llength [get_ports -quiet $pin]]} {
        puts "hold_insert: left alone $pin: an output port, wanted $count"
        incr skipped
        continue
      }
      error "hold_insert: no pin $pin in the design"
    }
    set direction [get_property $sta_pin direction]
    set is_clock [get_property $sta_pin is_clock]
    set name [get_property $sta_pin lib_pin_name]
    if {$direction ne "input" || $is_clock || [regexp {^(RESETN|SETN|CLK|ENA|SE)$} $name]} {
      puts "hold_insert: left alone $pin ($direction, $name): port, clock, control or asynchronous pin, wanted $count"
      incr skipped
      continue
    }
    if {$allowed < $count} {
      puts "hold_insert: $pin takes $allowed of $count buffers, setup slack at SS pays for no more"
      incr cut
    }
    if {$allowed == 0} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $sta_pin] getInst] getLocation] x y
    set location [list [flow_micron $x] [flow_micron $y]]
    for {set step 0} {$step < $allowed} {incr step} {
      insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
        -location $location -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
      incr inserted
    }
    incr pins
  }
  puts "hold_insert: $inserted buffers at $pins endpoints, $cut chains cut by setup, $skipped endpoints left alone"
}
