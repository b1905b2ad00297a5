# Timing models with the core tree on the closed leg's PLL pin

lassign $argv views cases
file mkdir $cases

# Move the running PLL pin's clock tree paths to the closed leg's pin
# This repeats models written with the closed leg's gate traced: the
# running pin has no tree path, and the other pin has the core tree's.
foreach path [glob $views/quilotoa_rab_*.lib] {
  set name [file tail $path]
  if {![regexp {^quilotoa_rab_(full|reduced)_} $name -> mode]} {
    file copy -force $path $cases/$name
    puts "abstract_tree_on_closed_leg: $name copied"
    continue
  }
  lassign [dict get {full {pll_hi pll_lo} reduced {pll_lo pll_hi}} $mode] running closed
  set input [open $path r]
  set lines [split [read $input] "\n"]
  close $input

  # Take the tree path groups out of both PLL pins
  set kept {}
  set moved {}
  set dropped 0
  set pin ""
  set depth 0
  foreach line $lines {
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} {
        continue
      }
      if {![regexp {timing_type : \w+_clock_tree_path;} [join $group "\n"]]} {
        lappend kept {*}$group
      } elseif {$pin eq $running} {
        lappend moved {*}$group
      } else {
        incr dropped
      }
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$pin in [list $running $closed] && [regexp {^\s*timing\(\)} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    lappend kept $line
  }
  if {![llength $moved]} {
    error "abstract_tree_on_closed_leg: $running has no clock tree path in $name"
  }

  # Put the running pin's groups at the end of the closed leg's pin
  set output [open $cases/$name w]
  set pin ""
  set inside 0
  foreach line $kept {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] && $pin eq $closed} {
      set inside 1
      set depth 0
    }
    if {$inside} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        puts $output [join $moved "\n"]
        set inside 0
      }
    }
    puts $output $line
  }
  close $output
  puts "abstract_tree_on_closed_leg: $name, [regexp -all {_clock_tree_path;} [join $moved]] clock tree path groups of $running moved to $closed, $dropped of its own dropped"
}
