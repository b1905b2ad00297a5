# Quilotoa-RAB test ports

if {$rab_mode ne "shift"} {
  # Scan ports in functional modes
  # The chains only shift with scan_en high, which the functional modes hold
  # low, so scan_in and scan_out carry nothing that a functional path uses.
  # Chains 0 to 7 lie in clk_fab and 8 to 15 in clk_core, and each port is
  # given the clock of its chain, so that no scan path crosses domains.
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 8 ? "clk_fab" : "clk_core"}]
    set_input_delay -clock $clock 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock $clock 0.0 [get_ports "scan_out\[$chain\]"]
  }
  # Chain inputs are unused in functional modes.
  set_false_path -from [get_ports scan_in*]
  # Chain outputs are unused in functional modes.
  set_false_path -to [get_ports scan_out*]
}

if {$rab_mode eq "shift"} {
  # Every port against scan_clk
  set tester [at_mean_arrival scan_clk]
  set shift_inputs [get_ports -filter "direction == input" {plane* egress_* ahb_* scan_in*}]
  set shift_outputs [get_ports -filter "direction == output" {plane* egress_valid egress_data* egress_ctx* egress_seq* egress_pair egress_beat* egress_eop* ahb_* irq scan_out*}]
  set_input_delay {*}$tester -max 2000.0 $shift_inputs
  set_input_delay {*}$tester -min 0.0 $shift_inputs
  set_output_delay {*}$tester -max 2000.0 $shift_outputs
  set_output_delay {*}$tester -min 0.0 $shift_outputs

  # Synchronizer inputs while the chains shift
  # scan_en high selects SI at every chained flop, so no D pin captures in
  # shift. The first stages of the pointer, handshake and ready synchronizers
  # take D from the other domain's tree, up to 100 ps apart, and their hold
  # checks guard no capture. make check-scan-enable proves that each flop
  # named here is chained and takes SE from scan_en through buffers alone.
  set shift_synchronizers [get_pins {gen_plane*.u_fifo.u_sync_*.sync_stage1*/D u_release_fifo.u_sync_*.sync_stage1*/D u_read_bridge.u_sync_*.sync_stage1*/D u_event_sync.u_sync_*.sync_stage1*/D u_sync_core_ready.sync_stage1*/D}]
  set_false_path -hold -to $shift_synchronizers
}
