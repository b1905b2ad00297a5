// Context array

module rab_context_array (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,

  input  logic [3:0]        fifo_valid,
  input  logic [3:0][4:0]   fifo_ctx,
  input  logic [3:0][7:0]   fifo_seq,
  input  logic [3:0]        check_valid,
  input  logic [3:0]        check_held,
  input  logic [3:0][4:0]   check_ctx,
  input  logic [3:0][7:0]   check_seq,
  output logic [3:0]        check_in_window,
  output logic [3:0]        check_taken,

  input  logic [3:0]        accept_valid,
  input  logic [3:0][4:0]   accept_ctx,
  input  logic [3:0][3:0]   accept_slot,
  input  logic [3:0]        accept_eop,
  input  logic [3:0]        cut_valid,
  input  logic [3:0][4:0]   cut_ctx,
  input  logic [3:0][3:0]   cut_slot,
  input  logic [3:0][31:0]  arrival_ctx,
  input  logic [3:0][3:0][15:0] arrival_slot,
  input  logic [3:0][3:0]   x1_slot,

  output logic [31:0]       ready_one,
  output logic [31:0]       ready_two,
  output logic [31:0]       arrival_pending,
  output logic [31:0][7:0]  issue_seq,
  output logic [31:0][7:0]  issue_bank,
  input  logic [31:0]       dispatch_grant,

  input  logic              free_valid,
  input  logic [4:0]        free_ctx,
  input  logic [3:0]        free_slot,
  input  logic              free_pair,
  input  logic [31:0]       free_contexts,
  input  logic [15:0]       free_slots,

  input  logic [31:0]       eop_contexts,
  input  logic [3:0]        eop_slot,
  output logic [1:0]        eop_flags,

  input  logic [4:0]        status_ctx,
  output logic [15:0]       status_context
);

  logic [31:0][15:0] occupied;
  logic [31:0][15:0] present;
  logic [31:0][15:0] eop;
  logic [31:0][7:0]  head;
  logic [31:0][7:0]  frontier;
  logic [15:0]       eop_row;

  // Direct lookup of the popped beats, for the assertions only
  logic [3:0][7:0]   direct_head;
  logic [3:0]        direct_in_window;
  logic [3:0]        direct_taken;

  // Compare by nibbles instead of subtracting, to save levels
  function automatic logic in_window(input logic [7:0] head_row, input logic [7:0] seq);
    in_window = (head_row[7:4] == seq[7:4] && head_row[3:0] <= seq[3:0])
             || (head_row[7:4] == seq[7:4] - 4'd1 && head_row[3:0] > seq[3:0]);
  endfunction

  for (genvar c = 0; c < 32; c++) begin : gen_context
    logic [15:0] arrived;
    logic [15:0] merged;
    logic [31:0] doubled;
    logic [15:0] coarse;
    logic [7:0]  from_frontier;
    logic [4:0]  depth;
    logic [4:0]  backlog;
    logic [4:1]  at_least;
    logic [7:0]  issue_one;
    logic [7:0]  issue_two;
    logic [7:0]  step;
    logic [7:0]  run;
    logic [8:0]  run_end;
    logic [3:0]  frontier_high;
    logic [3:0]  frontier_low;
    logic        frontier_carry;
    logic [15:0] accept_mask;
    logic [15:0] cut_mask;
    logic [15:0] release_mask;
    logic [15:0] eop_set;
    logic        free_here;
    logic [7:0]  issue_held;
    logic [7:0]  bank_held;
    logic        granted_one;
    logic        granted_two;
    logic [4:1]  at_least_q;
    logic [3:1][3:0] partner_match;
    logic [3:0]  partner;

    // Merge the registered arrivals into the stored bitmap
    always_comb begin
      arrived = 16'h0;
      for (int p = 0; p < 4; p++) begin
        logic here;
        here = 1'(arrival_ctx[p] >> c);
        arrived = arrived | ({16{here}} & arrival_slot[c / 8][p]);
      end
    end

    assign merged = present[c] | arrived;
    assign depth = frontier[c][4:0] - head[c][4:0];

    // Rotate the bitmap to start at the frontier, in two 4:1 steps
    assign doubled = {merged, merged};
    assign coarse = 16'(doubled >> frontier[c][1:0]);
    assign from_frontier = 8'({coarse, coarse} >> {frontier[c][3:2], 2'b00});

    // Take the stored run, at most 8 and never past head + 16
    always_comb begin
      for (int i = 0; i < 8; i++)
        step[i] = from_frontier[i] & (depth < 5'(16 - i));
    end

    for (genvar i = 0; i < 8; i++) begin : gen_run
      assign run[i] = &step[i:0];
    end

    // Select frontier + k by where the run ends. The low nibble sums and their
    // carries come straight from the register, off the loop.
    assign run_end = {run, 1'b1} & ~{1'b0, run};
    assign frontier_high = frontier[c][7:4] + 4'd1;

    always_comb begin
      frontier_low = 4'h0;
      frontier_carry = 1'b0;
      for (int k = 0; k < 9; k++) begin
        logic [4:0] sum;
        sum = {1'b0, frontier[c][3:0]} + 5'(k);
        frontier_low = frontier_low | ({4{run_end[k]}} & sum[3:0]);
        frontier_carry = frontier_carry | (run_end[k] & sum[4]);
      end
    end

    // Decode the slot events of this context
    always_comb begin
      accept_mask = 16'h0;
      cut_mask = 16'h0;
      eop_set = 16'h0;
      for (int p = 0; p < 4; p++) begin
        if (accept_valid[p] && accept_ctx[p] == 5'(c)) begin
          accept_mask = accept_mask | (16'h1 << accept_slot[p]);
          eop_set = eop_set | ({15'h0, accept_eop[p]} << accept_slot[p]);
        end
        if (cut_valid[p] && cut_ctx[p] == 5'(c))
          cut_mask = cut_mask | (16'h1 << cut_slot[p]);
      end
    end

    assign free_here = free_valid & free_contexts[c];
    assign release_mask = free_here ? free_slots : 16'h0;

    // Update the slot bits
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        occupied[c] <= 16'h0;
        present[c] <= 16'h0;
      end else begin
        occupied[c] <= (occupied[c] & ~release_mask & ~cut_mask) | accept_mask;
        present[c] <= merged & ~release_mask;
      end
    end

    always_ff @(posedge clk) begin
      eop[c] <= (eop[c] & ~accept_mask) | eop_set;
    end

    // Move head and frontier
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head[c] <= 8'h0;
        frontier[c] <= 8'h0;
      end else begin
        frontier[c] <= {frontier_carry ? frontier_high : frontier[c][7:4], frontier_low};
        if (free_here)
          head[c] <= head[c] + (free_pair ? 8'd2 : 8'd1);
      end
    end

    // Apply the last cycle's grant after its register
    // The grant comes last in the scheduler's cycle, so every state that it
    // moves is registered as it stood before the grant, together with the
    // grant's size, and the grant is applied here, from registers only. The
    // ready flags, the partner match and the age do the same.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        granted_one <= 1'b0;
        granted_two <= 1'b0;
        issue_held <= 8'h0;
        bank_held <= 8'h1;
      end else begin
        granted_one <= dispatch_grant[c] & ~ready_two[c];
        granted_two <= dispatch_grant[c] & ready_two[c];
        issue_held <= issue_seq[c];
        bank_held <= issue_bank[c];
      end
    end

    assign issue_one = issue_held + 8'd1;
    assign issue_two = issue_held + 8'd2;

    always_comb begin
      if (granted_two) begin
        issue_seq[c] = issue_two;
        issue_bank[c] = {bank_held[5:0], bank_held[7:6]};
      end else if (granted_one) begin
        issue_seq[c] = issue_one;
        issue_bank[c] = {bank_held[6:0], bank_held[7]};
      end else begin
        issue_seq[c] = issue_held;
        issue_bank[c] = bank_held;
      end
    end

    // Register the ready thresholds
    // The backlog after this edge is backlog + run, and with the run as a
    // thermometer each threshold is a few gates. The next cycle picks two of
    // them by the size of this cycle's grant.
    assign backlog = frontier[c][4:0] - issue_seq[c][4:0];

    always_comb begin
      for (int n = 1; n <= 4; n++) begin
        at_least[n] = backlog >= 5'(n);
        for (int k = 1; k <= 4; k++) begin
          if (k <= n)
            at_least[n] = at_least[n] | (run[k - 1] & (backlog >= 5'(n - k)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        at_least_q <= 4'h0;
      else
        at_least_q <= at_least;
    end

    always_comb begin
      if (granted_two) begin
        ready_one[c] = at_least_q[3];
        ready_two[c] = at_least_q[4];
      end else if (granted_one) begin
        ready_one[c] = at_least_q[2];
        ready_two[c] = at_least_q[3];
      end else begin
        ready_one[c] = at_least_q[1];
        ready_two[c] = at_least_q[2];
      end
    end

    // Hold a lone cell only for its partner's arrival
    // Each plane's X1 slot is compared a cycle ahead with the three slots
    // after the issue pointer, which the arrival slot registers see at the
    // next edge. The size of this cycle's grant then picks one of them.
    always_ff @(posedge clk) begin
      for (int k = 1; k <= 3; k++) begin
        for (int p = 0; p < 4; p++)
          partner_match[k][p] <= x1_slot[p] == 4'(issue_seq[c][3:0] + 4'(k));
      end
    end

    always_comb begin
      if (granted_two)
        partner = partner_match[3];
      else if (granted_one)
        partner = partner_match[2];
      else
        partner = partner_match[1];
      arrival_pending[c] = 1'b0;
      for (int p = 0; p < 4; p++)
        arrival_pending[c] = arrival_pending[c] | (1'(arrival_ctx[p] >> c) & partner[p]);
    end

    // Window and slot invariants
    assert property (@(posedge clk) disable iff (!reset_n) 8'(frontier[c] - head[c]) <= 8'd16);
    assert property (@(posedge clk) disable iff (!reset_n)
                     8'(issue_seq[c] - head[c]) <= 8'(frontier[c] - head[c]));
    assert property (@(posedge clk) disable iff (!reset_n) (accept_mask & occupied[c] & ~cut_mask) == 16'h0);
    assert property (@(posedge clk) disable iff (!reset_n) (arrived & (present[c] | ~occupied[c])) == 16'h0);
    assert property (@(posedge clk) disable iff (!reset_n) (release_mask & ~present[c]) == 16'h0);
    assert property (@(posedge clk) disable iff (!reset_n) !free_here || head[c][3:0] == free_slot);
    assert property (@(posedge clk) disable iff (!reset_n) !dispatch_grant[c] || ready_one[c]);
    assert property (@(posedge clk) disable iff (!reset_n) ready_one[c] == (backlog != 5'd0));
    assert property (@(posedge clk) disable iff (!reset_n) ready_two[c] == (backlog[4:1] != 4'd0));
    assert property (@(posedge clk) disable iff (!reset_n) issue_bank[c] == 8'h1 << issue_seq[c][2:0]);

    // The registered partner match sees the arrival that the direct lookup sees
    assert property (@(posedge clk) disable iff (!reset_n)
                     arrival_pending[c] == arrived[4'(issue_seq[c][3:0] + 4'd1)]);
  end

  // Check the window and slot of each popped beat from registers. Each plane
  // keeps two results, both for the state that the array holds in the cycle
  // of the check: one looked up a cycle ahead for its FIFO head entry, and
  // one carried on for the beat that stays in its popped register. A
  // registered hold flag from the crossbar picks one, so the late bank grant
  // stays off the lookup.
  for (genvar p = 0; p < 4; p++) begin : gen_lookup
    logic [1:0][4:0] key_ctx;
    logic [1:0][3:0] key_slot;
    logic [1:0]      moved;
    logic [1:0]      released;
    logic [1:0]      cut;
    logic [1:0]      accepted;
    logic [7:0]      head_row;
    logic [15:0]     occupied_row;
    logic            fifo_clk;
    logic [7:0]      fifo_head_q;
    logic [1:0]      fifo_step_q;
    logic            fifo_in_window_q;
    logic            fifo_taken_q;
    logic [7:0]      held_distance_q;
    logic            held_in_window_q;
    logic            held_taken_q;
    logic [7:0]      current_distance;
    logic [7:0]      next_distance;

    assign key_ctx[0] = fifo_ctx[p];
    assign key_slot[0] = fifo_seq[p][3:0];
    assign key_ctx[1] = check_ctx[p];
    assign key_slot[1] = check_seq[p][3:0];

    // Match this cycle's accepts, cuts and free against both entries, as the
    // registers take them at the next edge
    always_comb begin
      for (int k = 0; k < 2; k++) begin
        moved[k] = free_valid && free_ctx == key_ctx[k];
        released[k] = moved[k] && (key_slot[k] == free_slot || (free_pair && key_slot[k] == free_slot + 4'd1));
        cut[k] = 1'b0;
        accepted[k] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          if (cut_valid[q] && cut_ctx[q] == key_ctx[k] && cut_slot[q] == key_slot[k])
            cut[k] = 1'b1;
          if (accept_valid[q] && accept_ctx[q] == key_ctx[k] && accept_slot[q] == key_slot[k])
            accepted[k] = 1'b1;
        end
      end
    end

    // Select the row of the FIFO head entry's context
    // An AND-OR select maps smaller than an index.
    always_comb begin
      head_row = 8'h0;
      occupied_row = 16'h0;
      for (int c = 0; c < 32; c++) begin
        if (fifo_ctx[p] == 5'(c)) begin
          head_row = head_row | head[c];
          occupied_row = occupied_row | occupied[c];
        end
      end
    end

    // Register the FIFO head entry's result
    // The gate opens only while the synchronized write pointer shows the
    // entry (fifo_valid), which qualifies this capture of a clk_fab FIFO word
    // as beat_pop qualifies the popped register's. The window is compared
    // against the head before a move, with the sequence number moved back
    // instead, and the head is kept with its move, so that the free is chosen
    // last and no adder follows the select.
    rab_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_valid[p]),
      .test_enable (test_mode),
      .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      fifo_head_q <= head_row;
      fifo_taken_q <= (occupied_row[key_slot[0]] & ~released[0] & ~cut[0]) | accepted[0];
      if (!moved[0]) begin
        fifo_step_q <= 2'd0;
        fifo_in_window_q <= in_window(head_row, fifo_seq[p]);
      end else if (!free_pair) begin
        fifo_step_q <= 2'd1;
        fifo_in_window_q <= in_window(head_row, fifo_seq[p] - 8'd1);
      end else begin
        fifo_step_q <= 2'd2;
        fifo_in_window_q <= in_window(head_row, fifo_seq[p] - 8'd2);
      end
    end

    // Carry the held beat's result on, as its distance from the head
    assign current_distance = check_held[p] ? held_distance_q : check_seq[p] - fifo_head_q - 8'(fifo_step_q);
    assign next_distance = current_distance - (moved[1] ? (free_pair ? 8'd2 : 8'd1) : 8'd0);

    always_ff @(posedge clk) begin
      held_distance_q <= next_distance;
      held_in_window_q <= next_distance < 8'd16;
      held_taken_q <= (check_taken[p] & ~released[1] & ~cut[1]) | accepted[1];
    end

    // Use the held result while the popped beat is the one held last cycle
    assign check_in_window[p] = check_held[p] ? held_in_window_q : fifo_in_window_q;
    assign check_taken[p] = check_held[p] ? held_taken_q : fifo_taken_q;

    // The registered result matches a direct lookup
    assert property (@(posedge clk) disable iff (!reset_n)
                     !check_valid[p] || (current_distance == 8'(check_seq[p] - direct_head[p])
                                         && check_in_window[p] == direct_in_window[p]
                                         && check_taken[p] == direct_taken[p]));
  end

  // Look up the popped beats directly
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [15:0] occupied_row;
      direct_head[p] = 8'h0;
      occupied_row = 16'h0;
      for (int c = 0; c < 32; c++) begin
        if (check_ctx[p] == 5'(c)) begin
          direct_head[p] = direct_head[p] | head[c];
          occupied_row = occupied_row | occupied[c];
        end
      end
      direct_in_window[p] = in_window(direct_head[p], check_seq[p]);
      direct_taken[p] = occupied_row[check_seq[p][3:0]];
    end
  end

  // Look up the eop flags of a dispatch and one context for the status port
  always_comb begin
    eop_row = 16'h0;
    status_context = 16'h0;
    for (int c = 0; c < 32; c++) begin
      if (eop_contexts[c])
        eop_row = eop_row | eop[c];
      if (status_ctx == 5'(c))
        status_context = status_context | {frontier[c], head[c]};
    end
  end

  assign eop_flags = {eop_row[eop_slot + 4'd1], eop_row[eop_slot]};

endmodule
