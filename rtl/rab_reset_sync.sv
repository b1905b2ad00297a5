// Reset synchronizer

module rab_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic clear_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [STAGES-1:0] reset_stage;

  // Sample the reset, or force it while clear_n is low
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      reset_stage <= '0;
    end else begin
      reset_stage <= {reset_stage[STAGES-2:0], reset_n};
    end
  end

  // Follow the ports in test mode
  assign sync_reset_n = test_mode ? (reset_n & clear_n) : reset_stage[STAGES-1];

endmodule
