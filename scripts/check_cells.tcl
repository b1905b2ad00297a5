# Cell count against the estimate

set netlist [lindex $argv 0]
set top_rtl [lindex $argv 1]
set estimate 50000
set limits signoff/quilotoa_rab.limits.toml

# Read the FIFO depth and the locked ceiling
set channel [open $top_rtl r]
regexp {FIFO_DEPTH\s*=\s*(\d+)} [read $channel] -> depth
close $channel
set channel [open $limits r]
regexp -line {^cells\s*=\s*(\d+)} [read $channel] -> ceiling
close $channel

# Count the instances of the netlist by kind
array set count {flops 0 gates 0 buffers 0 ties 0 inverters 0 logic 0 srams 0}
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?\S+\s*\($} $line -> cell]} {
    continue
  }
  switch -glob $cell {
    DFF* - SDF* {incr count(flops)}
    ICG* {incr count(gates)}
    BUF* {incr count(buffers)}
    TIE* {incr count(ties)}
    fakeram* {incr count(srams)}
    INV* {incr count(inverters); incr count(logic)}
    *_ASAP7_75t_* {incr count(logic)}
  }
}
close $channel
set total [expr {$count(flops) + $count(gates) + $count(buffers) + $count(ties) + $count(logic) + $count(srams)}]
set counted [expr {$count(flops) + $count(gates) + $count(logic)}]

puts "check-cells: FIFO depth $depth"
puts [format "check-cells: %6d flops" $count(flops)]
puts [format "check-cells: %6d logic cells without buffers and ties (%d inverters)" $count(logic) $count(inverters)]
puts [format "check-cells: %6d clock gates, %d buffers, %d ties, %d SRAMs" \
  $count(gates) $count(buffers) $count(ties) $count(srams)]
puts [format "check-cells: %6d flops, gates and logic, %.0f%% of the estimate of %d" \
  $counted [expr {100.0 * $counted / $estimate}] $estimate]
puts [format "check-cells: %6d cells in all, against the ceiling of %d" $total $ceiling]
if {$total > $ceiling} {
  puts "check-cells: FAIL, over the ceiling"
  exit 1
}
puts "check-cells: PASS"
