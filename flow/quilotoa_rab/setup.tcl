# Quilotoa-RAB flow settings

set design quilotoa_rab
set build_dir build/$design

# Synthesis
set synth_period_ps 888.9
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set core_utilization 0.54
set aspect_width 4
set aspect_height 3
set core_margin 1.08
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3}]
set bank_count 8
set bank_channel 15.0
set sram_master fakeram_256x128

# Placement
set place_density 0.62

# Scan
set scan_chains_per_domain 8

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid and bumps
set m8_pitch 10.8
set m9_pitch 8.0
set m9_offset 4.0
set bump_pitch 40.0
set bump_pad 16.0

# Placement and repair
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set modes {full reduced shift}
