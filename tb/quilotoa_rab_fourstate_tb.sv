// Four-state reset check on the netlist

`timescale 1ns/1ps

module quilotoa_rab_fourstate_tb;
  logic pll_hi = 0;
  logic pll_lo = 0;
  logic clk_fab = 0;
  logic scan_clk = 0;
  logic fab_rst_n = 1;
  logic core_rst_n = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [3:0] credit;
  wire release_valid;
  wire [4:0] release_ctx;
  wire [1:0] release_count;
  wire egress_clk;
  wire egress_valid;
  wire [255:0] egress_data;
  wire [4:0] egress_ctx;
  wire [7:0] egress_seq;
  wire egress_pair;
  wire [1:0] egress_beat;
  wire [1:0] egress_eop;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  int failures = 0;

  always #0.4445 pll_hi = ~pll_hi;
  always #0.6667 pll_lo = ~pll_lo;
  always #0.5556 clk_fab = ~clk_fab;
  always #2.5 scan_clk = ~scan_clk;

  quilotoa_rab dut (
    .pll_hi (pll_hi), .pll_lo (pll_lo), .clk_fab (clk_fab), .scan_clk (scan_clk),
    .fab_rst_n (fab_rst_n), .core_rst_n (core_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (scan_in), .scan_out (scan_out),
    .plane0_valid (1'b0), .plane0_sop (1'b0), .plane0_eop (1'b0), .plane0_ctx (5'd0), .plane0_seq (8'd0), .plane0_data (128'd0), .plane0_credit (credit[0]),
    .plane1_valid (1'b0), .plane1_sop (1'b0), .plane1_eop (1'b0), .plane1_ctx (5'd0), .plane1_seq (8'd0), .plane1_data (128'd0), .plane1_credit (credit[1]),
    .plane2_valid (1'b0), .plane2_sop (1'b0), .plane2_eop (1'b0), .plane2_ctx (5'd0), .plane2_seq (8'd0), .plane2_data (128'd0), .plane2_credit (credit[2]),
    .plane3_valid (1'b0), .plane3_sop (1'b0), .plane3_eop (1'b0), .plane3_ctx (5'd0), .plane3_seq (8'd0), .plane3_data (128'd0), .plane3_credit (credit[3]),
    .plane_release_valid (release_valid), .plane_release_ctx (release_ctx), .plane_release_count (release_count),
    .egress_clk (egress_clk), .egress_valid (egress_valid), .egress_ready (1'b1), .egress_data (egress_data),
    .egress_ctx (egress_ctx), .egress_seq (egress_seq), .egress_pair (egress_pair), .egress_beat (egress_beat), .egress_eop (egress_eop),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0), .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata), .irq (irq)
  );

  // Check every control output for unknown values
  task automatic check_known(input string when);
    logic [10:0] control;
    control = {credit, release_valid, egress_valid, hreadyout, hresp, irq, egress_clk, egress_pair};
    if ($isunknown(control)) begin
      $display("fourstate: FAIL %s: credit %b release %b egress_valid %b hreadyout %b hresp %b irq %b egress_clk %b pair %b",
               when, credit, release_valid, egress_valid, hreadyout, hresp, irq, egress_clk, egress_pair);
      failures++;
    end
  endtask

  initial begin
    // Assert both resets after time zero, then release them
    #0.3;
    fab_rst_n = 0;
    core_rst_n = 0;
    #40;
    fab_rst_n = 1;
    core_rst_n = 1;
    $display("fourstate: resets released at %0.1f ns", $realtime);

    // Sample after every domain has been clocked through reset
    #60;
    repeat (200) begin
      @(negedge clk_fab);
      check_known($sformatf("%0.3f ns", $realtime));
    end
    if (failures == 0)
      $display("fourstate: PASS, no control output unknown after reset");
    else
      $display("fourstate: FAIL, %0d samples with an unknown control output", failures);
    $finish;
  end
endmodule
