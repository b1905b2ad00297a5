# Bad floorplan: a bank overlapping the keep-out

# Move the first bank down to y = 56.0 um, as in the first plan. With a
# keep-out a third of the height tall, the bank then overlaps it and its
# lower edge is off the M4 track grid.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\D*(\d+)} [$inst getName] -> index] && $index == 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {round(56.0 * $units)}]
    $inst setPlacementStatus FIRM
    puts "overlap_macro: moved [$inst getName] to y 56.0 um"
  }
}
write_db $::env(CASE_DATABASE)
