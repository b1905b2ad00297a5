// Fabric plane receiver

module rab_plane_rx #(
  parameter  int FIFO_DEPTH  = 8,
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   plane_enable,
  input  logic                   core_ready,

  input  logic                   valid,
  input  logic                   sop,
  input  logic                   eop,
  input  logic [4:0]             ctx,
  input  logic [7:0]             seq,
  input  logic [127:0]           data,
  output logic                   credit,

  output logic                   fifo_clear,
  output logic                   fifo_push,
  output logic [142:0]           fifo_data,
  input  logic [COUNT_WIDTH-1:0] fifo_used
);

  logic                   beat_valid;
  logic                   beat_sop;
  logic                   beat_eop;
  logic [4:0]             beat_ctx;
  logic [7:0]             beat_seq;
  logic [127:0]           beat_data;
  logic [COUNT_WIDTH-1:0] credits_held;
  logic [COUNT_WIDTH:0]   credits_committed;
  logic                   accept;
  logic                   grant;

  // Register the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop  <= sop;
    beat_eop  <= eop;
    beat_ctx  <= ctx;
    beat_seq  <= seq;
    beat_data <= data;
  end

  // Write accepted beats, drop the rest
  assign accept     = plane_enable & core_ready;
  assign fifo_clear = ~reset_n | ~core_ready;
  assign fifo_push  = beat_valid & accept;
  assign fifo_data  = {beat_sop, beat_eop, beat_ctx, beat_seq, beat_data};

  // Return a credit while the sender's credits and the FIFO leave room
  assign credits_committed = (COUNT_WIDTH + 1)'(credits_held) + (COUNT_WIDTH + 1)'(fifo_used);
  assign grant             = accept & (credits_committed < (COUNT_WIDTH + 1)'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= grant;
    end
  end

  // Count the credits that the sender holds
  // A beat is taken off at the port register, one cycle after the sender
  // spent it, so the count errs on the high side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_held <= '0;
    end else if (grant && !beat_valid) begin
      credits_held <= credits_held + 1'b1;
    end else if (!grant && beat_valid) begin
      credits_held <= credits_held - 1'b1;
    end
  end

  credits_bounded : assert property (@(posedge clk) disable iff (!reset_n) credits_held <= COUNT_WIDTH'(FIFO_DEPTH));

endmodule
