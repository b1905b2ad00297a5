# Quilotoa-RAB flow settings

set design quilotoa_rab
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set modes {full reduced shift}

# Synthesis
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set core_utilization 0.54
set aspect_width 4
set aspect_height 3
set core_margin 1.08
# outline of the RTL freeze (commit 351731c): 218 steps of 0.27 um a side
# unit, 235.44 x 176.58 um
set outline_steps 218
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3}]
set sram_master fakeram_256x128
set bank_count 8
set bank_channel 15.0

# Power grid and bumps
set m8_pitch 10.8
set m9_pitch 8.0
set m9_offset 4.0
set bump_pitch 40.0
set bump_pad 16.0

# Placement
set place_density 0.62
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Repair
# Setup repair swaps threshold flavours before it sizes or buffers, within
# the SLVT share that check-slvt holds. Design repair keeps a fifth of the
# slew and load limits in hand, because extracted wires come out slower than
# either estimate, and splits nets longer than the repeater spacing that
# the resizer finds best (151 um; a shorter cap adds delay, RSZ-0065).
set setup_repair_moves "unbuffer,vt_swap,sizeup,swap,buffer"
set repair_slew_margin 20
set repair_cap_margin 20
set repair_wire_length 150

# Scan
set scan_chains_per_domain 8

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
