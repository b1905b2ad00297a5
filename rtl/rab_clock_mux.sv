// Glitch-free core clock mux

module rab_clock_mux (
  input  logic pll_hi,
  input  logic pll_lo,
  input  logic clk_fab,
  input  logic fab_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic rate_request,
  output logic rate_active,
  output logic switch_busy,
  output logic clk_core
);

  logic both_clear_n;
  logic select_reset_n;
  logic select_reduced;
  logic switch_done;
  logic leg_clear_hi_n;
  logic leg_clear_lo_n;
  logic open_hi;
  logic open_lo;
  logic stage_hi;
  logic stage_lo;
  logic enable_hi;
  logic enable_lo;
  logic enable_hi_fab;
  logic enable_lo_fab;
  logic gated_hi;
  logic gated_lo;

  // Reset the mux only while both resets are asserted
  assign both_clear_n = fab_rst_n | core_rst_n;

  // Bring the both-resets condition into clk_fab
  rab_reset_sync #(
    .STAGES (2)
  ) u_reset_select (
    .clk          (clk_fab),
    .reset_n      (both_clear_n),
    .clear_n      (1'b1),
    .test_mode    (test_mode),
    .sync_reset_n (select_reset_n)
  );

  // Hold the rate select until the previous switch is done
  // The clear is synchronous, because STATUS shows the select on ahb_hrdata
  // and must change only on a clk_fab edge.
  always_ff @(posedge clk_fab) begin
    if (!select_reset_n) begin
      select_reduced <= 1'b0;
    end else if (switch_done) begin
      select_reduced <= rate_request;
    end
  end

  assign switch_done = select_reduced ? (enable_lo_fab & ~enable_hi_fab) : (enable_hi_fab & ~enable_lo_fab);

  // Report busy until the mux runs at the requested rate
  assign rate_active = select_reduced;
  assign switch_busy = ~switch_done | (rate_request ^ select_reduced);

  // Release the leg clears on their own clocks
  rab_reset_sync #(
    .STAGES (2)
  ) u_reset_hi (
    .clk          (pll_hi),
    .reset_n      (1'b1),
    .clear_n      (both_clear_n),
    .test_mode    (test_mode),
    .sync_reset_n (leg_clear_hi_n)
  );

  rab_reset_sync #(
    .STAGES (2)
  ) u_reset_lo (
    .clk          (pll_lo),
    .reset_n      (1'b1),
    .clear_n      (both_clear_n),
    .test_mode    (test_mode),
    .sync_reset_n (leg_clear_lo_n)
  );

  // Open a leg only when it is selected and the other leg is closed
  assign open_hi = ~select_reduced & ~enable_lo;
  assign open_lo = select_reduced & ~enable_hi;

  // Synchronize each leg condition in two rising-edge stages
  rab_sync u_sync_hi (
    .clk     (pll_hi),
    .clear_n (leg_clear_hi_n),
    .d       (open_hi),
    .q       (stage_hi)
  );

  rab_sync u_sync_lo (
    .clk     (pll_lo),
    .clear_n (leg_clear_lo_n),
    .d       (open_lo),
    .q       (stage_lo)
  );

  // Move each enable to the falling edge of its own clock
  always_ff @(negedge pll_hi or negedge leg_clear_hi_n) begin
    if (!leg_clear_hi_n) begin
      enable_hi <= 1'b0;
    end else begin
      enable_hi <= stage_hi;
    end
  end

  always_ff @(negedge pll_lo or negedge leg_clear_lo_n) begin
    if (!leg_clear_lo_n) begin
      enable_lo <= 1'b0;
    end else begin
      enable_lo <= stage_lo;
    end
  end

  // Gate each leg
  // The gates take no test enable: clk_core is replaced by scan_clk after
  // this mux, and opening both legs would only put the OR of two PLLs there.
  rab_clock_gate u_gate_hi (
    .clk         (pll_hi),
    .enable      (enable_hi),
    .test_enable (1'b0),
    .gated_clk   (gated_hi)
  );

  rab_clock_gate u_gate_lo (
    .clk         (pll_lo),
    .enable      (enable_lo),
    .test_enable (1'b0),
    .gated_clk   (gated_lo)
  );

  OR2x2_ASAP7_75t_R u_or (
    .Y (clk_core),
    .A (gated_hi),
    .B (gated_lo)
  );

  // Report switch state back to clk_fab
  rab_sync u_sync_done_hi (
    .clk     (clk_fab),
    .clear_n (1'b1),
    .d       (enable_hi),
    .q       (enable_hi_fab)
  );

  rab_sync u_sync_done_lo (
    .clk     (clk_fab),
    .clear_n (1'b1),
    .d       (enable_lo),
    .q       (enable_lo_fab)
  );

endmodule
