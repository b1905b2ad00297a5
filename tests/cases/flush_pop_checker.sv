// Plane FIFO flush checker

module flush_pop_checker (
  input logic       clk_core,
  input logic [3:0] beat_pop,
  input logic [3:0] fifo_clear
);

  // Check each plane at every clk_core edge
  // fifo_clear is a clk_fab signal, sampled here without a synchronizer,
  // which a simulation without delays allows.
  for (genvar plane = 0; plane < 4; plane++) begin : gen_plane
    no_pop_in_flush : assert property (@(posedge clk_core) !(beat_pop[plane] && fifo_clear[plane]));
  end

endmodule

bind quilotoa_rab flush_pop_checker u_flush_pop_checker (
  .clk_core   (clk_core),
  .beat_pop   (beat_pop),
  .fifo_clear (fifo_clear)
);
