# Quilotoa-RAB clocks

# Port clocks
create_clock -name pll_hi -period 888.9 [get_ports pll_hi]
create_clock -name pll_lo -period 1333.3 [get_ports pll_lo]
create_clock -name clk_fab -period 1111.1 [get_ports clk_fab]
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]

# Core clock at the mux output
# The generated clock is combinational, so that its source latency is not
# traced through the leg enable flops into the gate.
if {$rab_mode eq "full"} {
  # Full rate closes the pll_lo leg, so its clock stops at that gate.
  set_sense -type clock -stop_propagation -clocks [get_clocks pll_lo] [get_pins u_clock_mux.u_gate_lo.u_icg/GCLK]
  create_generated_clock -name clk_core -combinational -source [get_ports pll_hi] -master_clock pll_hi \
    [get_pins u_clock_mux.u_or/Y]
}
if {$rab_mode eq "reduced"} {
  # Reduced rate closes the pll_hi leg, so its clock stops at that gate.
  set_sense -type clock -stop_propagation -clocks [get_clocks pll_hi] [get_pins u_clock_mux.u_gate_hi.u_icg/GCLK]
  create_generated_clock -name clk_core -combinational -source [get_ports pll_lo] -master_clock pll_lo \
    [get_pins u_clock_mux.u_or/Y]
}

# Scan clock muxes
# The timer does not see that a low select closes an AO22 leg, and a clock
# stopped by sense still counts as a second clock at every register.
if {$rab_mode ne "shift"} {
  # Functional modes disable the scan_clk leg of both muxes.
  set_disable_timing -from B1 -to Y [get_cells {u_scan_mux_core.u_mux u_scan_mux_fab.u_mux}]
}
if {$rab_mode eq "shift"} {
  # Shift disables the functional leg of both muxes.
  set_disable_timing -from A1 -to Y [get_cells {u_scan_mux_core.u_mux u_scan_mux_fab.u_mux}]
}

# PLL clocks past the mux output
if {$rab_mode ne "shift"} {
  # The PLL clocks end at the scan mux, just past the mux output where
  # clk_core takes over. Stopping them at the output itself would leave
  # clk_core without the source latency of its legs.
  set_sense -type clock -stop_propagation -clocks [get_clocks {pll_hi pll_lo}] [get_pins u_scan_mux_core.u_mux/A1]
}

# Forwarded egress clock, as it leaves the block
if {$rab_mode eq "shift"} {
  set egress_master scan_clk
} else {
  set egress_master clk_core
}
create_generated_clock -name egress_clk -combinational -source [get_pins u_scan_mux_core.u_mux/Y] \
  -master_clock $egress_master [get_ports egress_clk]

# Uncertainty by clock and mode
set_clock_uncertainty -setup 27.0 [get_clocks pll_hi]
set_clock_uncertainty -setup 40.0 [get_clocks pll_lo]
set_clock_uncertainty -setup 33.0 [get_clocks clk_fab]
set_clock_uncertainty -setup 40.0 [get_clocks {scan_clk egress_clk}]
set_clock_uncertainty -hold 8.0 [all_clocks]
if {$rab_mode eq "full"} {
  set_clock_uncertainty -setup 27.0 [get_clocks {clk_core egress_clk}]
}
if {$rab_mode eq "reduced"} {
  set_clock_uncertainty -setup 40.0 [get_clocks {clk_core egress_clk}]
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
