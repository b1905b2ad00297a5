// Write crossbar

module rab_write_xbar (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,

  input  logic [3:0]         beat_valid,
  input  logic [3:0][142:0]  beat_data,
  output logic [3:0]         beat_pop,

  output logic [3:0][4:0]    fifo_ctx,
  output logic [3:0][7:0]    fifo_seq,
  output logic [3:0]         check_valid,
  output logic [3:0]         check_held,
  output logic [3:0][4:0]    check_ctx,
  output logic [3:0][7:0]    check_seq,
  input  logic [3:0]         check_in_window,
  input  logic [3:0]         check_taken,

  output logic [3:0]         accept_valid,
  output logic [3:0][4:0]    accept_ctx,
  output logic [3:0][3:0]    accept_slot,
  output logic [3:0]         accept_eop,
  output logic [3:0]         cut_valid,
  output logic [3:0][4:0]    cut_ctx,
  output logic [3:0][3:0]    cut_slot,
  output logic [3:0][31:0]   arrival_ctx,
  output logic [3:0][3:0][15:0] arrival_slot,
  output logic [3:0][3:0]    x1_slot,

  output logic [3:0]         window_drop,
  output logic [3:0]         duplicate_drop,
  output logic [3:0]         framing_error,

  input  logic [7:0]         read_enable,
  output logic [7:0]         write_enable,
  output logic [7:0][7:0]    write_address,
  output logic [7:0][127:0]  write_data,
  output logic [7:0]         write_starved
);

  // Popped beat register
  logic [3:0]         popped_valid;
  logic [3:0]         popped_sop;
  logic [3:0]         popped_eop;
  logic [3:0][4:0]    popped_ctx;
  logic [3:0][7:0]    popped_seq;
  logic [3:0][127:0]  popped_data;

  // Framing state
  logic [3:0][1:0]    open_beats;
  logic [3:0]         open_keep;
  logic [3:0][4:0]    open_ctx;
  logic [3:0][7:0]    open_seq;
  logic [3:0]         orphan_run;

  // X1 register
  logic [3:0]         x1_valid;
  logic [3:0][7:0]    x1_bank;
  logic [3:0][7:0]    x1_address;
  logic [3:0]         x1_last;
  logic [3:0][4:0]    x1_ctx;
  logic [3:0][127:0]  x1_data;
  logic [3:0][3:0]    x1_wait;

  // Stage control
  logic [3:0]         x1_granted;
  logic [3:0]         x1_hold;
  logic [3:0]         advance;

  // First-beat check
  logic [3:0]         opening;
  logic [3:0]         slot_busy;
  logic [3:0]         self_free;
  logic [3:0]         cutting;
  logic [3:0]         other_free;
  logic [3:0]         cut_free;
  logic [3:0]         free_alone;
  logic [3:0]         lower_claim;
  logic [3:0]         taken;
  logic [3:0]         accept;
  logic [3:0]         write_beat;

  // Beat fields for the X1 register
  logic [3:0][4:0]    beat_ctx;
  logic [3:0][7:0]    beat_seq;
  logic [3:0][1:0]    beat_number;

  // Bank arbitration
  logic [7:0][3:0]    pick;
  logic [7:0][3:0]    grant;
  logic [7:0][1:0]    last_plane;
  logic [7:0]         starving;
  logic [7:0]         waited;

  function automatic logic [3:0] pick_plane(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] plane;
    pick_plane = 4'h0;
    for (int offset = 4; offset >= 1; offset--) begin
      plane = last + 2'(offset);
      if (request[plane])
        pick_plane = 4'h1 << plane;
    end
  endfunction

  function automatic logic [1:0] plane_index(input logic [3:0] onehot);
    plane_index = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (onehot[p])
        plane_index = plane_index | 2'(p);
    end
  endfunction

  // Move beats on unless the X1 register waits for its bank
  assign x1_hold = x1_valid & ~x1_granted;
  assign advance = popped_valid & ~x1_hold;
  assign beat_pop = beat_valid & ~(popped_valid & x1_hold);

  always_ff @(posedge clk) begin
    if (!reset_n)
      popped_valid <= 4'h0;
    else
      popped_valid <= beat_pop | (popped_valid & x1_hold);
  end

  // Look up the FIFO head entries a cycle ahead of their check
  for (genvar p = 0; p < 4; p++) begin : gen_fifo_key
    assign fifo_ctx[p] = beat_data[p][140:136];
    assign fifo_seq[p] = beat_data[p][135:128];
  end

  // Look up the popped beats again while they are held
  assign check_valid = popped_valid;
  assign check_ctx = popped_ctx;
  assign check_seq = popped_seq;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_held <= 4'h0;
    else
      check_held <= popped_valid & x1_hold;
  end

  for (genvar p = 0; p < 4; p++) begin : gen_plane
    logic         popped_clk;
    logic [142:0] popped_q;
    logic         x1_clk;
    logic [7:0]   bank_q;
    logic [7:0]   address_q;
    logic         last_q;
    logic [4:0]   ctx_q;
    logic [3:0]   slot_q;
    logic [127:0] data_q;
    logic         accept_hit;
    logic         cut_hit;

    // Capture the popped beat
    rab_clock_gate u_popped_gate (
      .clk         (clk),
      .enable      (beat_pop[p]),
      .test_enable (test_mode),
      .gated_clk   (popped_clk)
    );

    always_ff @(posedge popped_clk) begin
      popped_q <= beat_data[p];
    end

    assign popped_sop[p] = popped_q[142];
    assign popped_eop[p] = popped_q[141];
    assign popped_ctx[p] = popped_q[140:136];
    assign popped_seq[p] = popped_q[135:128];
    assign popped_data[p] = popped_q[127:0];

    // Bypass the accepts and cuts that the context array has not yet taken
    always_comb begin
      accept_hit = 1'b0;
      cut_hit = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (accept_valid[q] && accept_ctx[q] == popped_ctx[p] && accept_slot[q] == popped_seq[p][3:0])
          accept_hit = 1'b1;
        if (cut_valid[q] && cut_ctx[q] == popped_ctx[p] && cut_slot[q] == popped_seq[p][3:0])
          cut_hit = 1'b1;
      end
    end

    assign slot_busy[p] = (check_taken[p] & ~cut_hit) | accept_hit;

    // A sop that cuts this plane's own cell frees that cell's slot
    assign self_free[p] = (open_beats[p] != 2'd0) & open_keep[p]
                        & (open_ctx[p] == popped_ctx[p])
                        & (open_seq[p][3:0] == popped_seq[p][3:0]);

    // A sop that advances on another plane and cuts its open cell frees that
    // slot in the same cycle. Once that sop advances, every earlier beat of the
    // cut cell has left X1, so none can land in the reused slot. A cutting sop
    // that is held in its popped register frees nothing yet.
    always_comb begin
      other_free[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (q != p && cutting[q] && open_ctx[q] == popped_ctx[p] && open_seq[q][3:0] == popped_seq[p][3:0])
          other_free[p] = 1'b1;
      end
    end

    assign cut_free[p] = self_free[p] | other_free[p];
    assign free_alone[p] = check_in_window[p] & ~(slot_busy[p] & ~cut_free[p]);

    // A lower-numbered plane with a first beat for the same slot wins, but
    // only with a cell that its own check would take. A cell outside its
    // window shares the slot number and must not push a good cell out.
    always_comb begin
      lower_claim[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        logic [3:0] other_slot;
        other_slot = 4'(popped_seq[q]);
        if (popped_valid[q] && popped_sop[q] && free_alone[q]
            && popped_ctx[q] == popped_ctx[p] && other_slot == popped_seq[p][3:0])
          lower_claim[p] = 1'b1;
      end
    end

    assign taken[p] = (slot_busy[p] & ~cut_free[p]) | lower_claim[p];
    assign accept[p] = check_in_window[p] & ~taken[p];
    assign opening[p] = advance[p] & popped_sop[p];
    assign cutting[p] = opening[p] & (open_beats[p] != 2'd0) & open_keep[p];

    // Pick the fields of the beat
    assign beat_ctx[p] = popped_sop[p] ? popped_ctx[p] : open_ctx[p];
    assign beat_seq[p] = popped_sop[p] ? popped_seq[p] : open_seq[p];
    assign beat_number[p] = popped_sop[p] ? 2'd0 : open_beats[p];
    assign write_beat[p] = popped_sop[p] ? accept[p] : (open_beats[p] != 2'd0) & open_keep[p];

    // Load the X1 register fields
    rab_clock_gate u_x1_gate (
      .clk         (clk),
      .enable      (advance[p]),
      .test_enable (test_mode),
      .gated_clk   (x1_clk)
    );

    always_ff @(posedge x1_clk) begin
      bank_q <= 8'h1 << beat_seq[p][2:0];
      address_q <= {beat_ctx[p], beat_seq[p][3], beat_number[p]};
      last_q <= ~popped_sop[p] & (open_beats[p] == 2'd3);
      ctx_q <= beat_ctx[p];
      slot_q <= beat_seq[p][3:0];
      data_q <= popped_data[p];
    end

    assign x1_bank[p] = bank_q;
    assign x1_address[p] = address_q;
    assign x1_last[p] = last_q;
    assign x1_ctx[p] = ctx_q;
    assign x1_slot[p] = slot_q;
    assign x1_data[p] = data_q;
  end

  // Count the beats of each open cell
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_beats <= '0;
      orphan_run <= 4'h0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (advance[p]) begin
          if (popped_sop[p])
            open_beats[p] <= 2'd1;
          else if (open_beats[p] != 2'd0)
            open_beats[p] <= open_beats[p] + 2'd1;
          orphan_run[p] <= ~popped_sop[p] & (open_beats[p] == 2'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (opening[p]) begin
        open_keep[p] <= accept[p];
        open_ctx[p] <= popped_ctx[p];
        open_seq[p] <= popped_seq[p];
      end
    end
  end

  // Register the slot events and error pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_valid <= 4'h0;
      cut_valid <= 4'h0;
      window_drop <= 4'h0;
      duplicate_drop <= 4'h0;
      framing_error <= 4'h0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        accept_valid[p] <= opening[p] & accept[p];
        cut_valid[p] <= cutting[p];
        window_drop[p] <= opening[p] & ~check_in_window[p];
        duplicate_drop[p] <= opening[p] & check_in_window[p] & taken[p];
        framing_error[p] <= advance[p] & (popped_sop[p] ? (open_beats[p] != 2'd0)
                                                        : (open_beats[p] == 2'd0) & ~orphan_run[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      accept_ctx[p] <= popped_ctx[p];
      accept_slot[p] <= 4'(popped_seq[p]);
      accept_eop[p] <= popped_eop[p];
      cut_ctx[p] <= open_ctx[p];
      cut_slot[p] <= 4'(open_seq[p]);
    end
  end

  // Hold a beat in the X1 register until its bank is granted
  always_ff @(posedge clk) begin
    if (!reset_n)
      x1_valid <= 4'h0;
    else
      x1_valid <= (advance & write_beat) | x1_hold;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (advance[p])
        x1_wait[p] <= 4'd0;
      else if (x1_hold[p] && x1_wait[p] < 4'd8)
        x1_wait[p] <= x1_wait[p] + 4'd1;
    end
  end

  // Grant each bank to one plane, after the read
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [3:0] request;
      for (int p = 0; p < 4; p++) begin
        logic [7:0] bank;
        bank = x1_bank[p];
        request[p] = x1_valid[p] & bank[k];
      end
      pick[k] = pick_plane(request, last_plane[k]);
      grant[k] = read_enable[k] ? 4'h0 : pick[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_plane <= '0;
    end else begin
      // Take turns by cell. A plane granted a beat before its last keeps the
      // first turn on that bank, so two planes that meet on a bank finish one
      // cell after the other instead of both taking twice as long.
      for (int k = 0; k < 8; k++) begin
        if (grant[k] != 4'h0)
          last_plane[k] <= plane_index(grant[k]) - 2'(((grant[k] & x1_last) == 4'h0) ? 1 : 0);
      end
    end
  end

  always_comb begin
    x1_granted = 4'h0;
    for (int k = 0; k < 8; k++)
      x1_granted = x1_granted | grant[k];
  end

  // Steer the picked beats to the banks
  // A bank takes address and data only with its write enable, when the
  // pick is the grant, so the read command reaches the enables alone and
  // not the 136 selects behind each of them.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_enable[k] = grant[k] != 4'h0;
      write_address[k] = 8'h0;
      write_data[k] = 128'h0;
      for (int p = 0; p < 4; p++) begin
        logic [3:0] planes;
        planes = pick[k];
        write_address[k] = write_address[k] | ({8{planes[p]}} & x1_address[p]);
        write_data[k] = write_data[k] | ({128{planes[p]}} & x1_data[p]);
      end
    end
  end

  // Flag banks with a write that has waited 8 cycles. The flag is registered
  // for the scheduler. A held write keeps its bank, so it has waited 8 after
  // this edge exactly when it is held now with a wait of 7 or more.
  always_comb begin
    starving = 8'h0;
    for (int p = 0; p < 4; p++) begin
      if (x1_hold[p] && x1_wait[p] >= 4'd7)
        starving = starving | x1_bank[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_starved <= 8'h0;
    else
      write_starved <= starving;
  end

  // Register the arrival of each last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_ctx <= '0;
    end else begin
      for (int p = 0; p < 4; p++)
        arrival_ctx[p] <= (x1_granted[p] & x1_last[p]) ? 32'h1 << x1_ctx[p] : 32'h0;
    end
  end

  // Register the slot once for each group of eight contexts, so that each
  // copy fans out to its own group only
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 4; p++)
        arrival_slot[g][p] <= (x1_ctx[p][4:3] == 2'(g)) ? 16'h1 << x1_slot[p] : 16'h0;
    end
  end

  // The registered flag matches the waits it stands for
  always_comb begin
    waited = 8'h0;
    for (int p = 0; p < 4; p++) begin
      if (x1_valid[p] && x1_wait[p] >= 4'd8)
        waited = waited | x1_bank[p];
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) write_starved == waited);

endmodule
