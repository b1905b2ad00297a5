// Random start probe

`define RANDOM_START_DUT quilotoa_rab_tb.dut

// Add the set bits and the width of one register
`define RANDOM_START_COUNT(register) \
  begin \
    ones += $countones(register); \
    bits += $bits(register); \
  end

module random_start_probe;

  longint ones = 0;
  longint bits = 0;
  longint memory_ones = 0;
  longint memory_bits = 0;

  // Hold the design's assertions until the power-on reset is released.
  // Before the first reset the flops break the invariants that the RTL
  // asserts, and the first clk_fab edge comes before fab_rst_n falls.
  initial begin
    $assertoff;
    wait (quilotoa_rab_tb.fab_rst_n === 1'b0);
    wait (quilotoa_rab_tb.fab_rst_n === 1'b1 && quilotoa_rab_tb.core_rst_n === 1'b1);
    $asserton;
    $display("random_start: assertions on from %0.3f ns", $realtime);
  end

  // Clock mux, resets and registers
  initial begin
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.select_reduced)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.enable_hi)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.enable_lo)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_reset_hi.reset_stage)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_reset_lo.reset_stage)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_hi.sync_stage1)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_hi.sync_stage2)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_lo.sync_stage1)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_lo.sync_stage2)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_done_hi.sync_stage1)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_done_hi.sync_stage2)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_done_lo.sync_stage1)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_clock_mux.u_sync_done_lo.sync_stage2)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_reset_fab.reset_stage)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_reset_core.reset_stage)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.core_ready)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_sync_core_ready.sync_stage1)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_sync_core_ready.sync_stage2)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.plane_release_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.plane_release_ctx)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.plane_release_count)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_release_fifo.write_binary)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_release_fifo.read_binary)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.data_read)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.data_write)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.data_core)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.core_ready_seen)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.rate_request)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.plane_enable)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.irq_status)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.irq_enable)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_regs.irq)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_read_bridge.state)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_read_bridge.request)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_read_bridge.acknowledge)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_event_sync.request)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_event_sync.pending)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_event_sync.request_seen)
  end

  // Planes and their FIFOs
  for (genvar p = 0; p < 4; p++) begin : gen_plane
    initial begin
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_plane_rx.beat_valid)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_plane_rx.credits_held)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_plane_rx.credit)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.write_binary)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.write_gray)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.read_binary)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.read_gray)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.u_sync_read.sync_stage1)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.u_sync_read.sync_stage2)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.u_sync_write.sync_stage1)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.u_sync_write.sync_stage2)
    end

    for (genvar e = 0; e < 8; e++) begin : gen_entry
      initial
        `RANDOM_START_COUNT(`RANDOM_START_DUT.gen_plane[p].u_fifo.gen_entry[e].entry_data)
    end
  end

  // Write crossbar, context array and dispatch
  initial begin
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.popped_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.open_beats)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.open_keep)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.open_ctx)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.open_seq)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.orphan_run)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.x1_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.x1_wait)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.last_plane)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.write_starved)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.accept_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.cut_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_write_xbar.arrival_ctx)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.occupied)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.present)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.eop)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.head)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.frontier)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.issue_seq)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.ready_one)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_context_array.ready_two)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.age)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.last_ctx)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.next_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.current_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.current_beat)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.credit)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.release_pending)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.sent_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.data_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.lanes_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.queue_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.queue_write)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.queue_read)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.egress_valid)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.u_dispatch.egress_data)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.cells_accepted)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.cells_sent)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.drop_window)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.drop_duplicate)
    `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.framing)
  end

  // Bank commands and SRAM words
  for (genvar k = 0; k < 8; k++) begin : gen_bank
    initial begin
      `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.gen_bank[k].u_bank.select_q)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.gen_bank[k].u_bank.write_q)
      `RANDOM_START_COUNT(`RANDOM_START_DUT.u_core.gen_bank[k].u_bank.address_q)
      for (int word = 0; word < 256; word++) begin
        memory_ones += $countones(`RANDOM_START_DUT.u_core.gen_bank[k].u_bank.u_ram.mem[word]);
        memory_bits += 128;
      end
    end
  end

  // Report once every count is in, before the first clock edge
  initial begin
    #0.001;
    $display("random_start: state at time 0: %0d of %0d register bits set, %0d of %0d SRAM bits set",
             ones, bits, memory_ones, memory_bits);
  end

endmodule

`undef RANDOM_START_COUNT
`undef RANDOM_START_DUT

bind quilotoa_rab_tb random_start_probe u_random_start_probe ();
