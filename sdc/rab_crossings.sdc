# Quilotoa-RAB asynchronous paths

# Every bound is one pll_hi period, the shortest period in the block, and
# counts without clock latency. Hold is not checked on these paths, because
# the clocks at either end have no phase relation.
set crossing_bound 888.9

# Clock mux select and leg enables
# The held select and the other leg's enable reach each leg through its own
# two-flop synchronizer. The leg enables return to clk_fab the same way.
set leg_synchronizers [get_pins {u_clock_mux.u_sync_hi.sync_stage1*/D u_clock_mux.u_sync_lo.sync_stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $leg_synchronizers
set_false_path -hold -to $leg_synchronizers
set done_synchronizers [get_pins {u_clock_mux.u_sync_done_hi.sync_stage1*/D u_clock_mux.u_sync_done_lo.sync_stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $done_synchronizers
set_false_path -hold -to $done_synchronizers

if {$rab_mode ne "shift"} {
  # Reset ports
  # The ports are asynchronous. Each domain synchronizes assertion and
  # release, and only the both-resets clear acts at once, on the clock mux
  # legs and the egress valid bits.
  set reset_ports [get_ports {fab_rst_n core_rst_n}]
  set reset_clocks [get_clocks {clk_fab clk_core pll_hi pll_lo}]
  # The resets have no clock. A zero delay on clk_fab only gives their paths a
  # start, and the bounds below replace the cycle checks.
  set_input_delay -clock clk_fab 0.0 $reset_ports
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_clocks
  set_false_path -hold -from $reset_ports -to $reset_clocks

  # Plane FIFO pointers
  # The pointers are Gray coded, so a sampled value is always one that the
  # other side held, as long as every bit arrives within a period.
  set pointer_synchronizers [get_pins {gen_plane*.u_fifo.u_sync_write.sync_stage1*/D gen_plane*.u_fifo.u_sync_read.sync_stage1*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $pointer_synchronizers
  set_false_path -hold -to $pointer_synchronizers

  # Plane FIFO entries
  # An entry is read only after its write pointer has passed two core
  # stages, so its data settles well within the bound.
  set plane_entries [get_cells gen_plane*.u_fifo.gen_entry*.entry_data*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $plane_entries -to [get_clocks clk_core]
  set_false_path -hold -from $plane_entries -to [get_clocks clk_core]

  # Release FIFO pointers and entries, core to fabric
  set release_synchronizers [get_pins {u_release_fifo.u_sync_write.sync_stage1*/D u_release_fifo.u_sync_read.sync_stage1*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $release_synchronizers
  set_false_path -hold -to $release_synchronizers
  set release_entries [get_cells u_release_fifo.gen_entry*.entry_data*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $release_entries -to [get_clocks clk_fab]
  set_false_path -hold -from $release_entries -to [get_clocks clk_fab]

  # Read bridge handshake
  # The request and acknowledge pass two-flop synchronizers. The address is
  # held for the whole handshake and the captured value until the
  # acknowledge has returned, so both are stable when they are sampled. The
  # core takes the address into a register of its own before it selects the
  # status word, so only the address bits cross.
  set bridge_synchronizers [get_pins {u_read_bridge.u_sync_request.sync_stage1*/D u_read_bridge.u_sync_acknowledge.sync_stage1*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $bridge_synchronizers
  set_false_path -hold -to $bridge_synchronizers
  set bridge_address [get_pins status_addr*/D]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $bridge_address
  set_false_path -hold -from [get_clocks clk_fab] -to $bridge_address
  set bridge_value [get_cells u_read_bridge.captured*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $bridge_value -to [get_clocks clk_fab]
  set_false_path -hold -from $bridge_value -to [get_clocks clk_fab]

  # Core event toggles
  set event_synchronizers [get_pins {u_event_sync.u_sync_request.sync_stage1*/D u_event_sync.u_sync_acknowledge.sync_stage1*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $event_synchronizers
  set_false_path -hold -to $event_synchronizers

  # Core ready flag into clk_fab
  set ready_synchronizer [get_pins u_sync_core_ready.sync_stage1*/D]
  set_max_delay $crossing_bound -ignore_clock_latency -to $ready_synchronizer
  set_false_path -hold -to $ready_synchronizer
}
