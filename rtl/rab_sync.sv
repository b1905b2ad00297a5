// Two-flop synchronizer

module rab_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // Sample the foreign signal
  // clear_n is tied high where the flops are scanned, which leaves them
  // without a reset. Only the clock-mux legs drive it.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
