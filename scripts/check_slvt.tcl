# SLVT share of the placed cells

set database $::env(DATABASE)
set limit 35.0
read_db $database

# Count logic cells by flavour, leaving out taps, fill and the SRAMs
array set count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {TAPCELL*} $master] || [string match {FILLER*} $master] || [string match {DECAP*} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    incr count($flavour)
  }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
set share [expr {100.0 * $count(SL) / $total}]
puts [format "check-slvt: %s, %d cells: LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $database $total $count(L) $count(R) $count(SL) $share $limit]
if {$share > $limit} {
  puts "check-slvt: FAIL"
  exit 1
}
puts "check-slvt: PASS"
