# Bad scan chain: one link that skips a flop

# Feed the flop in the middle of chain 5 from the scan input of the flop
# before it. The chain then loses one flop and one inversion, while the stitch
# record still gives its old length.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set chain 5

# Find the two flops in the stitch order
# The names keep their escapes, so the lines are split by pattern and not
# read as Tcl lists.
set channel [open $::env(ORDER) r]
set members {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> index position name] && $index == $chain} {
    lappend members $name
  }
}
close $channel
if {[llength $members] < 4} {
  error "scan_skip_flop: chain $chain has [llength $members] flops in $::env(ORDER)"
}
set middle [expr {[llength $members] / 2}]
set skipped [$block findInst [lindex $members [expr {$middle - 1}]]]
set fed [$block findInst [lindex $members $middle]]
if {$skipped eq "NULL" || $fed eq "NULL"} {
  error "scan_skip_flop: flops of chain $chain not found in $::env(DATABASE)"
}

# Move the scan input
set net [[$skipped findITerm SI] getNet]
set input [$fed findITerm SI]
$input disconnect
$input connect $net
puts "scan_skip_flop: [$fed getName] now takes [$net getName], skipping [$skipped getName]"
write_db $::env(CASE_DATABASE)
