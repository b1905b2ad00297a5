# Clock tree picture lines

read_db $::env(DATABASE)
set block [ord::get_db_block]
set output [open $::env(LINES) w]

proc micron {value} {
  return [expr {$value / 1000.0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Outline and banks
set die [$block getDieArea]
puts $output "die 0 0 [micron [$die xMax]] [micron [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output "sram [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"
  }
}

# Walk the tree from the root net, one line from each driver to each load
# Buffers and clock gates pass the walk on. A line is tagged with the depth
# of its driver and whether it ends at a register, a gate or an SRAM.
set nets [list [list [$block findNet $::env(ROOT)] 0]]
set lines 0
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net depth
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [centre [$iterm getInst]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind register
    if {[string match BUF* $master]} {
      set kind buffer
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set kind gate
      lappend nets [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    } elseif {[[$inst getMaster] isBlock]} {
      set kind sram
    }
    puts $output "line $kind $depth [join $driver] [join [centre $inst]]"
    incr lines
  }
}
close $output
puts "clock_picture: $lines lines from $::env(ROOT)"
