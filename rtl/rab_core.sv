// Reassembly core

module rab_core (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              egress_clear_n,
  input  logic              test_mode,

  input  logic [3:0]        beat_valid,
  input  logic [3:0][142:0] beat_data,
  output logic [3:0]        beat_pop,

  output logic              release_valid,
  output logic [4:0]        release_ctx,
  output logic [1:0]        release_count,
  input  logic              release_full,

  output logic              egress_valid,
  input  logic              egress_ready,
  output logic [255:0]      egress_data,
  output logic [4:0]        egress_ctx,
  output logic [7:0]        egress_seq,
  output logic              egress_pair,
  output logic [1:0]        egress_beat,
  output logic [1:0]        egress_eop,

  input  logic [6:0]        status_addr,
  output logic [31:0]       status_data,

  output logic              event_window,
  output logic              event_duplicate,
  output logic              event_framing
);

  // Crossbar and context array
  logic [3:0][4:0]   fifo_ctx;
  logic [3:0][7:0]   fifo_seq;
  logic [3:0]        check_valid;
  logic [3:0]        check_held;
  logic [3:0][4:0]   check_ctx;
  logic [3:0][7:0]   check_seq;
  logic [3:0]        check_in_window;
  logic [3:0]        check_taken;
  logic [3:0]        accept_valid;
  logic [3:0][4:0]   accept_ctx;
  logic [3:0][3:0]   accept_slot;
  logic [3:0]        accept_eop;
  logic [3:0]        cut_valid;
  logic [3:0][4:0]   cut_ctx;
  logic [3:0][3:0]   cut_slot;
  logic [3:0][31:0]  arrival_ctx;
  logic [3:0][3:0][15:0] arrival_slot;
  logic [3:0][3:0]   x1_slot;
  logic [3:0]        window_drop;
  logic [3:0]        duplicate_drop;
  logic [3:0]        framing_error;

  // Context array and dispatch
  logic [31:0]       ready_one;
  logic [31:0]       ready_two;
  logic [31:0]       arrival_pending;
  logic [31:0][7:0]  issue_seq;
  logic [31:0][7:0]  issue_bank;
  logic [31:0]       dispatch_grant;
  logic              free_valid;
  logic [4:0]        free_ctx;
  logic [3:0]        free_slot;
  logic              free_pair;
  logic [31:0]       free_contexts;
  logic [15:0]       free_slots;
  logic [31:0]       eop_contexts;
  logic [3:0]        eop_slot;
  logic [1:0]        eop_flags;
  logic [15:0]       status_context;

  // Banks
  logic [7:0]        read_enable;
  logic [7:0][7:0]   read_address;
  logic [7:0][127:0] read_data;
  logic [7:0]        write_enable;
  logic [7:0][7:0]   write_address;
  logic [7:0][127:0] write_data;
  logic [7:0]        write_starved;

  // Counters
  logic [15:0]       cells_accepted;
  logic [15:0]       cells_sent;
  logic [15:0]       drop_window;
  logic [15:0]       drop_duplicate;
  logic [15:0]       framing;
  (* keep *) logic [11:0] accepted_up;
  (* keep *) logic [11:0] sent_up;
  (* keep *) logic [11:0] window_up;
  (* keep *) logic [11:0] duplicate_up;
  (* keep *) logic [11:0] framing_up;

  function automatic logic [2:0] ones(input logic [3:0] events);
    ones = 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [11:0] high_up,
                                           input logic [2:0] increment);
    logic [4:0] low;
    low = {1'b0, count[3:0]} + 5'(increment);
    count_up = {low[4] ? high_up : count[15:4], low[3:0]};
  endfunction

  rab_write_xbar u_write_xbar (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pop        (beat_pop),
    .fifo_ctx        (fifo_ctx),
    .fifo_seq        (fifo_seq),
    .check_valid     (check_valid),
    .check_held      (check_held),
    .check_ctx       (check_ctx),
    .check_seq       (check_seq),
    .check_in_window (check_in_window),
    .check_taken     (check_taken),
    .accept_valid    (accept_valid),
    .accept_ctx      (accept_ctx),
    .accept_slot     (accept_slot),
    .accept_eop      (accept_eop),
    .cut_valid       (cut_valid),
    .cut_ctx         (cut_ctx),
    .cut_slot        (cut_slot),
    .arrival_ctx     (arrival_ctx),
    .arrival_slot    (arrival_slot),
    .x1_slot         (x1_slot),
    .window_drop     (window_drop),
    .duplicate_drop  (duplicate_drop),
    .framing_error   (framing_error),
    .read_enable     (read_enable),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_starved   (write_starved)
  );

  rab_context_array u_context_array (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .fifo_valid        (beat_valid),
    .fifo_ctx          (fifo_ctx),
    .fifo_seq          (fifo_seq),
    .check_valid       (check_valid),
    .check_held        (check_held),
    .check_ctx         (check_ctx),
    .check_seq         (check_seq),
    .check_in_window   (check_in_window),
    .check_taken       (check_taken),
    .accept_valid      (accept_valid),
    .accept_ctx        (accept_ctx),
    .accept_slot       (accept_slot),
    .accept_eop        (accept_eop),
    .cut_valid         (cut_valid),
    .cut_ctx           (cut_ctx),
    .cut_slot          (cut_slot),
    .arrival_ctx       (arrival_ctx),
    .arrival_slot      (arrival_slot),
    .x1_slot           (x1_slot),
    .ready_one         (ready_one),
    .ready_two         (ready_two),
    .arrival_pending (arrival_pending),
    .issue_seq         (issue_seq),
    .issue_bank        (issue_bank),
    .dispatch_grant    (dispatch_grant),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .free_slot         (free_slot),
    .free_pair         (free_pair),
    .free_contexts     (free_contexts),
    .free_slots        (free_slots),
    .eop_contexts      (eop_contexts),
    .eop_slot          (eop_slot),
    .eop_flags         (eop_flags),
    .status_ctx        (status_addr[4:0]),
    .status_context    (status_context)
  );

  rab_dispatch u_dispatch (
    .clk               (clk),
    .reset_n           (reset_n),
    .egress_clear_n    (egress_clear_n),
    .test_mode         (test_mode),
    .ready_one         (ready_one),
    .ready_two         (ready_two),
    .arrival_pending (arrival_pending),
    .issue_seq         (issue_seq),
    .issue_bank        (issue_bank),
    .dispatch_grant    (dispatch_grant),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .free_slot         (free_slot),
    .free_pair         (free_pair),
    .free_contexts     (free_contexts),
    .free_slots        (free_slots),
    .eop_contexts      (eop_contexts),
    .eop_slot          (eop_slot),
    .eop_flags         (eop_flags),
    .write_starved     (write_starved),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .release_count     (release_count),
    .release_full      (release_full),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_data       (egress_data),
    .egress_ctx        (egress_ctx),
    .egress_seq        (egress_seq),
    .egress_pair       (egress_pair),
    .egress_beat       (egress_beat),
    .egress_eop        (egress_eop)
  );

  for (genvar k = 0; k < 8; k++) begin : gen_bank
    rab_bank u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .read_enable   (read_enable[k]),
      .read_address  (read_address[k]),
      .write_enable  (write_enable[k]),
      .write_address (write_address[k]),
      .write_data    (write_data[k]),
      .read_data     (read_data[k])
    );
  end

  // Count cells and errors
  // Each counter adds into its low nibble and takes its high bits from a kept
  // incrementer by the nibble's carry. Without the kept nets the area mapping
  // folds the carry back into a ripple through all 16 bits.
  assign accepted_up = cells_accepted[15:4] + 12'd1;
  assign sent_up = cells_sent[15:4] + 12'd1;
  assign window_up = drop_window[15:4] + 12'd1;
  assign duplicate_up = drop_duplicate[15:4] + 12'd1;
  assign framing_up = framing[15:4] + 12'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cells_accepted <= 16'h0;
      cells_sent <= 16'h0;
      drop_window <= 16'h0;
      drop_duplicate <= 16'h0;
      framing <= 16'h0;
    end else begin
      cells_accepted <= count_up(cells_accepted, accepted_up, ones(accept_valid));
      if (free_valid)
        cells_sent <= count_up(cells_sent, sent_up, free_pair ? 3'd2 : 3'd1);
      drop_window <= count_up(drop_window, window_up, ones(window_drop));
      drop_duplicate <= count_up(drop_duplicate, duplicate_up, ones(duplicate_drop));
      framing <= count_up(framing, framing_up, ones(framing_error));
    end
  end

  assign event_window = window_drop != 4'h0;
  assign event_duplicate = duplicate_drop != 4'h0;
  assign event_framing = framing_error != 4'h0;

  // Read a core register
  always_comb begin
    case (status_addr)
      7'h10: status_data = {16'h0, cells_accepted};
      7'h11: status_data = {16'h0, cells_sent};
      7'h12: status_data = {16'h0, drop_window};
      7'h13: status_data = {16'h0, drop_duplicate};
      7'h14: status_data = {16'h0, framing};
      default: status_data = (status_addr[6:5] == 2'b10) ? {16'h0, status_context} : 32'h0;
    endcase
  end

endmodule
