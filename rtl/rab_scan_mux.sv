// Scan clock mux

module rab_scan_mux (
  input  logic clk_function,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_inv (
    .Y (test_mode_n),
    .A (test_mode)
  );

  // Select scan_clk in test mode
  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk_function),
    .A2 (test_mode_n),
    .B1 (clk_scan),
    .B2 (test_mode)
  );

endmodule
