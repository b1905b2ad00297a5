// Dispatch and egress

module rab_dispatch (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               egress_clear_n,
  input  logic               test_mode,

  input  logic [31:0]        ready_one,
  input  logic [31:0]        ready_two,
  input  logic [31:0]        arrival_pending,
  input  logic [31:0][7:0]   issue_seq,
  input  logic [31:0][7:0]   issue_bank,
  output logic [31:0]        dispatch_grant,

  output logic               free_valid,
  output logic [4:0]         free_ctx,
  output logic [3:0]         free_slot,
  output logic               free_pair,
  output logic [31:0]        free_contexts,
  output logic [15:0]        free_slots,
  output logic [31:0]        eop_contexts,
  output logic [3:0]         eop_slot,
  input  logic [1:0]         eop_flags,

  input  logic [7:0]         write_starved,
  output logic [7:0]         read_enable,
  output logic [7:0][7:0]    read_address,
  input  logic [7:0][127:0]  read_data,

  output logic               release_valid,
  output logic [4:0]         release_ctx,
  output logic [1:0]         release_count,
  input  logic               release_full,

  output logic               egress_valid,
  input  logic               egress_ready,
  output logic [255:0]       egress_data,
  output logic [4:0]         egress_ctx,
  output logic [7:0]         egress_seq,
  output logic               egress_pair,
  output logic [1:0]         egress_beat,
  output logic [1:0]         egress_eop
);

  // A read holds its credit from the command edge until its beat leaves, five
  // edges at the earliest, so the output register and four entries carry one
  // beat a cycle.
  localparam int QUEUE_DEPTH = 4;

  // Egress metadata, in the order {ctx, seq, pair, beat, eop}
  typedef logic [17:0] beat_meta_t;

  // Scheduler
  logic [31:0][4:0]  age;
  logic [31:0][4:0]  age_now;
  logic [31:0]       aged;
  logic [31:0]       granted;
  logic [31:0]       clear;
  logic [4:0][31:0]  level;
  logic [4:0][31:0]  level_pick;
  logic [31:0]       after_last;
  logic [4:0]        last_ctx;
  logic [31:0]       choice;
  logic              schedule;
  logic [31:0][7:0]  lane0_bank;
  logic [31:0][7:0]  lane1_bank;
  logic [4:0]        choice_ctx;
  logic [7:0]        choice_seq;
  logic              choice_pair;
  logic [7:0]        choice_bank0;
  logic [7:0]        choice_bank1;

  // Chosen dispatch, one cycle ahead of its first read
  logic              next_valid;
  logic [4:0]        next_ctx;
  logic [7:0]        next_seq;
  logic              next_pair;
  logic [7:0]        next_bank0;
  logic [7:0]        next_bank1;
  logic [31:0]       next_contexts;

  // Dispatch in progress, beats 1 to 3
  logic              current_valid;
  logic [4:0]        current_ctx;
  logic [7:0]        current_seq;
  logic              current_pair;
  logic [7:0]        current_bank0;
  logic [7:0]        current_bank1;
  logic [1:0]        current_eop;
  logic [1:0]        current_beat;
  logic [31:0]       current_contexts;
  logic [15:0]       current_slots;
  logic [15:0]       start_lane0;
  logic [15:0]       start_slots;

  // Read command
  logic              credit_ok;
  logic [2:0]        credit;
  logic              start;
  logic              proceed;
  logic              read_now;
  logic [4:0]        read_ctx;
  logic [7:0]        read_seq;
  logic              read_pair;
  logic [1:0]        read_beat;
  logic [1:0]        read_eop;
  logic [7:0]        read_bank0;
  logic [7:0]        read_bank1;
  logic              lane1_half;

  // Read pipeline beside the banks
  logic              sent_valid;
  beat_meta_t        sent_meta;
  logic [7:0]        sent_bank0;
  logic [7:0]        sent_bank1;
  logic              data_valid;
  beat_meta_t        data_meta;
  logic              lanes_valid;
  beat_meta_t        lanes_meta;
  logic [255:0]      data_lanes;

  // Egress queue and output register
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0][255:0] queue_data;
  logic [QUEUE_DEPTH-1:0][17:0]  queue_meta;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic                          queue_any;
  logic                          out_free;
  logic                          take_queue;
  logic                          take_read;
  logic                          push;
  logic                          out_load;
  logic                          out_clk;
  logic                          transfer;
  logic                          entry_open;

  // Release event
  logic              release_pending;

  function automatic logic [31:0] any_below(input logic [30:0] request);
    any_below = {request, 1'b0};
    for (int span = 1; span < 32; span = span * 2)
      any_below = any_below | (any_below << span);
  endfunction

  function automatic logic [31:0] first_one(input logic [31:0] request);
    first_one = request & ~any_below(request[30:0]);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    for (int b = 0; b < 5; b++) begin
      logic [31:0] has_bit;
      for (int c = 0; c < 32; c++) begin
        logic [4:0] index;
        index = 5'(c);
        has_bit[c] = index[b];
      end
      encode[b] = (onehot & has_bit) != 32'h0;
    end
  endfunction

  // Age the oldest ready cell of each context
  // The register holds the age before the last cycle's grant, which clears
  // it here, so that the grant does not reach the register in its own cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= 32'h0;
      age <= '0;
    end else begin
      granted <= dispatch_grant;
      for (int c = 0; c < 32; c++) begin
        if (!ready_one[c])
          age[c] <= 5'd0;
        else if (!aged[c])
          age[c] <= age_now[c] + 5'd1;
        else
          age[c] <= age_now[c];
      end
    end
  end

  // Find the banks of each context's next dispatch
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      age_now[c] = granted[c] ? 5'd0 : age[c];
      aged[c] = 1'(age_now[c] >> 4);
      lane0_bank[c] = issue_bank[c];
      lane1_bank[c] = ready_two[c] ? {issue_bank[c][6:0], issue_bank[c][7]} : 8'h0;
      clear[c] = ((lane0_bank[c] | lane1_bank[c]) & write_starved) == 8'h0;
    end
  end

  // Rank the requests. Aged contexts go first in strict turn, even onto a bank
  // with a starved write, because skipping one costs it a whole round and breaks
  // the 160-cycle bound under full load. Other dispatches avoid starved banks
  // while any is possible. A lone cell waits a cycle while its successor is
  // arriving, so that the two leave as a pair.
  assign level[0] = aged;
  assign level[1] = ready_two & clear;
  assign level[2] = ready_one & ~arrival_pending & clear;
  assign level[3] = ready_two;
  assign level[4] = ready_one & ~arrival_pending;

  // Round robin from the context after the last one chosen. The pointer is
  // kept encoded so that the mask comes from the register through one compare.
  always_comb begin
    for (int c = 0; c < 32; c++)
      after_last[c] = 5'(c) > last_ctx;
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      logic [31:0] ahead;
      ahead = level[l] & after_last;
      level_pick[l] = (ahead != 32'h0) ? first_one(ahead) : first_one(level[l]);
    end
    choice = 32'h0;
    for (int l = 4; l >= 0; l--) begin
      if (level[l] != 32'h0)
        choice = level_pick[l];
    end
  end

  always_comb begin
    choice_seq = 8'h0;
    choice_bank0 = 8'h0;
    choice_bank1 = 8'h0;
    for (int c = 0; c < 32; c++) begin
      choice_seq = choice_seq | ({8{choice[c]}} & issue_seq[c]);
      choice_bank0 = choice_bank0 | ({8{choice[c]}} & lane0_bank[c]);
      choice_bank1 = choice_bank1 | ({8{choice[c]}} & lane1_bank[c]);
    end
    choice_ctx = encode(choice);
    choice_pair = (choice & ready_two) != 32'h0;
  end

  // Choose when the next slot is empty or starting
  assign schedule = ~next_valid | start;
  assign dispatch_grant = schedule ? choice : 32'h0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      last_ctx <= 5'd0;
    end else if (schedule) begin
      next_valid <= choice != 32'h0;
      if (choice != 32'h0)
        last_ctx <= choice_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      next_ctx <= choice_ctx;
      next_seq <= choice_seq;
      next_pair <= choice_pair;
      next_bank0 <= choice_bank0;
      next_bank1 <= choice_bank1;
      next_contexts <= choice;
    end
  end

  // Start a dispatch with its first read, or read the next beat
  assign credit_ok = credit != 3'd0;
  assign start = ~current_valid & next_valid & credit_ok & ~release_full;
  assign proceed = current_valid & credit_ok;
  assign read_now = start | proceed;

  assign eop_contexts = next_contexts;
  assign eop_slot = next_seq[3:0];

  assign read_ctx = start ? next_ctx : current_ctx;
  assign read_seq = start ? next_seq : current_seq;
  assign read_pair = start ? next_pair : current_pair;
  assign read_beat = start ? 2'd0 : current_beat;
  assign read_eop = start ? {eop_flags[1] & next_pair, eop_flags[0]} : current_eop;
  assign read_bank0 = start ? next_bank0 : current_bank0;
  assign read_bank1 = start ? next_bank1 : current_bank1;
  assign lane1_half = read_seq[3] ^ (read_seq[2:0] == 3'd7);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_enable[k] = read_now & (read_bank0[k] | read_bank1[k]);
      read_address[k] = {read_ctx, read_bank1[k] ? lane1_half : read_seq[3], read_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b1;
    end else if (proceed && current_beat == 2'd3) begin
      current_valid <= 1'b0;
    end
  end

  // Decode the slots that the dispatch will free
  assign start_lane0 = 16'h1 << next_seq[3:0];
  assign start_slots = next_pair ? start_lane0 | {start_lane0[14:0], start_lane0[15]} : start_lane0;

  always_ff @(posedge clk) begin
    if (start) begin
      current_ctx <= next_ctx;
      current_contexts <= next_contexts;
      current_slots <= start_slots;
      current_seq <= next_seq;
      current_pair <= next_pair;
      current_bank0 <= next_bank0;
      current_bank1 <= next_bank1;
      current_eop <= read_eop;
      current_beat <= 2'd1;
    end else if (proceed) begin
      current_beat <= current_beat + 2'd1;
    end
  end

  // Free the slots when the last beats are read
  assign free_valid = proceed & (current_beat == 2'd3);
  assign free_ctx = current_ctx;
  assign free_slot = current_seq[3:0];
  assign free_pair = current_pair;

  // Hand the freed context and slots over decoded, so that the context array
  // applies the free to its 32 rows without a compare or a shift
  assign free_contexts = current_contexts;
  assign free_slots = current_slots;

  // Hold the release event until the release FIFO takes it
  always_ff @(posedge clk) begin
    if (!reset_n)
      release_pending <= 1'b0;
    else
      release_pending <= free_valid | (release_pending & release_full);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_ctx <= 5'd0;
      release_count <= 2'd0;
    end else if (free_valid) begin
      release_ctx <= current_ctx;
      release_count <= current_pair ? 2'd2 : 2'd1;
    end
  end

  // Offer the event only while the FIFO has room, so the FIFO can push on
  // release_valid alone. A dispatch starts only when the FIFO is not full,
  // which leaves the pending register empty by the time its own event comes.
  assign release_valid = release_pending & ~release_full;

  // Track egress room for every read in flight
  assign transfer = egress_valid & egress_ready;

  always_ff @(posedge clk) begin
    if (!reset_n)
      credit <= 3'(QUEUE_DEPTH + 1);
    else
      credit <= credit - 3'(read_now) + 3'(transfer);
  end

  // Carry each read's fields beside the bank and the SRAM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_valid <= 1'b0;
      data_valid <= 1'b0;
      lanes_valid <= 1'b0;
    end else begin
      sent_valid <= read_now;
      data_valid <= sent_valid;
      lanes_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_meta <= {read_ctx, read_seq, read_pair, read_beat, read_eop};
    sent_bank0 <= read_bank0;
    sent_bank1 <= read_bank1;
    data_meta <= sent_meta;
    lanes_meta <= data_meta;
  end

  // Select the lanes of each bank pair into its channel register
  // Banks 2k and 2k+1 face channel k. The selects are registered per channel,
  // so that each fans out inside its channel only. The channels' lanes are
  // then ORed from channel to channel towards the egress, and the kept chain
  // nets stop synthesis from turning that chain into a tree whose wires would
  // all cross the last banks.
  for (genvar k = 0; k < 4; k++) begin : gen_channel
    logic [3:0]   select;
    logic [255:0] lanes;
    (* keep *) logic [255:0] chain;

    always_ff @(posedge clk) begin
      select <= {sent_bank1[2 * k + 1], sent_bank1[2 * k], sent_bank0[2 * k + 1], sent_bank0[2 * k]};
    end

    always_ff @(posedge clk) begin
      lanes[127:0] <= ({128{select[0]}} & read_data[2 * k]) | ({128{select[1]}} & read_data[2 * k + 1]);
      lanes[255:128] <= ({128{select[2]}} & read_data[2 * k]) | ({128{select[3]}} & read_data[2 * k + 1]);
    end

    if (k == 0) begin : gen_first
      assign chain = lanes;
    end else begin : gen_next
      assign chain = gen_channel[k - 1].chain | lanes;
    end
  end

  assign data_lanes = gen_channel[3].chain;

  // Fill the output register from the queue first, else from the banks
  assign queue_any = queue_valid != '0;
  assign out_free = ~egress_valid | egress_ready;
  assign take_queue = out_free & queue_any;
  assign take_read = out_free & ~queue_any & lanes_valid;
  assign push = lanes_valid & ~take_read;
  assign out_load = take_queue | take_read;

  always_ff @(posedge clk or negedge egress_clear_n) begin
    if (!egress_clear_n)
      egress_valid <= 1'b0;
    else if (!reset_n)
      egress_valid <= 1'b0;
    else
      egress_valid <= out_load | (egress_valid & ~egress_ready);
  end

  rab_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    egress_data <= queue_any ? queue_data[queue_read] : data_lanes;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      {egress_ctx, egress_seq, egress_pair, egress_beat, egress_eop} <= '0;
    else if (out_load)
      {egress_ctx, egress_seq, egress_pair, egress_beat, egress_eop} <= queue_any ? queue_meta[queue_read] : lanes_meta;
  end

  // Queue the beats that find the output register full
  always_ff @(posedge clk or negedge egress_clear_n) begin
    if (!egress_clear_n) begin
      queue_valid <= '0;
    end else if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && queue_write == 2'(i))
          queue_valid[i] <= 1'b1;
        else if (take_queue && queue_read == 2'(i))
          queue_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (push)
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      if (take_queue)
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
    end
  end

  // Open the write entry's gate from registers only
  // A beat in the lane registers is pushed unless it goes straight to the
  // output register, and it can go straight only when the queue is empty.
  // Writing the entry then is harmless, so the gate needs no egress_ready,
  // whose port budget leaves the enable no time after the gate's early clock
  // (grt-5, -121.8 ps). The beat is pushed for certain while the output
  // register holds a beat and the queue is empty only when it does not.
  assign entry_open = lanes_valid & (egress_valid | queue_any);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic         entry_clk;
    logic [255:0] data_q;
    logic [17:0]  meta_q;

    rab_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_open && queue_write == 2'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= data_lanes;
      meta_q <= lanes_meta;
    end

    assign queue_data[i] = data_q;
    assign queue_meta[i] = meta_q;
  end

  // Decode the free again for its check
  logic [15:0] freed_lane0;
  logic [15:0] freed_slots;

  assign freed_lane0 = 16'h1 << free_slot;
  assign freed_slots = free_pair ? freed_lane0 | {freed_lane0[14:0], freed_lane0[15]} : freed_lane0;

  // Flow control invariants
  assert property (@(posedge clk) disable iff (!reset_n) !(push && queue_valid[queue_write]));
  assert property (@(posedge clk) disable iff (!reset_n) !(entry_open && !push && queue_valid[queue_write]));
  assert property (@(posedge clk) disable iff (!reset_n) !push || entry_open);
  assert property (@(posedge clk) disable iff (!reset_n) !(free_valid && release_pending && release_full));
  assert property (@(posedge clk) disable iff (!reset_n) credit <= 3'(QUEUE_DEPTH + 1));
  assert property (@(posedge clk) disable iff (!reset_n)
                   !free_valid || (free_contexts == 32'h1 << free_ctx && free_slots == freed_slots));
  assert property (@(posedge clk) disable iff (!reset_n) !(aged != 32'h0 && (aged & ready_one) != aged));

  // A context is aged only after a cycle in which it was ready and not granted
  for (genvar c = 0; c < 32; c++) begin : gen_age_check
    assert property (@(posedge clk) disable iff (!reset_n)
                     !aged[c] || ($past(ready_one[c]) && !$past(dispatch_grant[c])));
  end

endmodule
