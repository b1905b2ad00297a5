# Boxes of a placed design for its picture

read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(BOXES) w]

proc write_box {channel kind box} {
  global units
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Write the outline, the keep-out, the cells by unit and the pins
write_box $channel die [$block getDieArea]
foreach blockage [$block getBlockages] {
  write_box $channel keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    u_core.gen_bank*u_ram {set kind sram}
    u_clock_mux.* - u_scan_mux* {set kind clock}
    gen_plane*u_fifo* - u_release_fifo* {set kind fifo}
    gen_plane*u_plane_rx* - fifo_data* {set kind plane}
    u_core.u_write_xbar* {set kind xbar}
    u_core.u_context_array* {set kind context}
    u_core.u_dispatch* - egress_* {set kind dispatch}
    u_core.gen_bank* {set kind bank}
    u_regs* - u_read_bridge* - u_event_sync* {set kind regs}
    default {
      set kind [expr {[string match TAPCELL* $master] ? "tap" : "logic"}]
    }
  }
  write_box $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $channel pin $box
    }
  }
}
close $channel
