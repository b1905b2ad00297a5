# Bad clock tree: one register moved to the root

# Take the clk_fab register nearest its scan clock mux off its leaf net and
# hang it on the mux output, ahead of every tree buffer. Its clock then
# arrives about a whole insertion delay before the other registers.
source flow/lib/scan.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set domain fab

# Find the root net and its place
set root_inst [$block findInst [dict get $scan_domains $domain]]
set root_net [[$root_inst findITerm Y] getNet]
lassign [$root_inst getLocation] root_x root_y

# Pick the nearest scan register of the domain
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [scan_domain $inst] ne $domain} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "clock_sink_to_root: no scan register of the $domain domain in $::env(DATABASE)"
}

# Move its clock pin to the root
set clock_pin [$nearest findITerm CLK]
set leaf_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $root_net
puts "clock_sink_to_root: [$nearest getName] moved from [$leaf_net getName] to [$root_net getName]"
write_db $::env(CASE_DATABASE)
