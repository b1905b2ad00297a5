# Bad routing: a signal wire on M8

# Add one net with a 10 um wire on M8 near the core's centre. Signals must
# stay on M1 to M7, since M8 and M9 carry the power mesh.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set net [odb::dbNet_create $block wire_above_m7]
$net setSigType SIGNAL
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $units}] $y
$encoder end
puts "wire_above_m7: added a 10 um M8 wire on net wire_above_m7"
write_db $::env(CASE_DATABASE)
