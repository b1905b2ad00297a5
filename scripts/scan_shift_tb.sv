// Scan shift testbench on the netlist

`timescale 1ns/1ps

module quilotoa_rab_scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 128;

  logic pll_hi = 0;
  logic pll_lo = 0;
  logic clk_fab = 0;
  logic scan_clk = 0;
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

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + MARGIN];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int cycles;
  int chains_ok;

  // Keep the functional clocks running, so that the scan muxes must block them
  always #0.4445 pll_hi = ~pll_hi;
  always #0.6667 pll_lo = ~pll_lo;
  always #0.5556 clk_fab = ~clk_fab;

  // Hold the block in shift with both resets released, as the tester does
  quilotoa_rab dut (
    .pll_hi (pll_hi), .pll_lo (pll_lo), .clk_fab (clk_fab), .scan_clk (scan_clk),
    .fab_rst_n (1'b1), .core_rst_n (1'b1),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .plane0_valid (1'b0), .plane0_sop (1'b0), .plane0_eop (1'b0), .plane0_ctx (5'd0), .plane0_seq (8'd0), .plane0_data (128'd0), .plane0_credit (credit[0]),
    .plane1_valid (1'b0), .plane1_sop (1'b0), .plane1_eop (1'b0), .plane1_ctx (5'd0), .plane1_seq (8'd0), .plane1_data (128'd0), .plane1_credit (credit[1]),
    .plane2_valid (1'b0), .plane2_sop (1'b0), .plane2_eop (1'b0), .plane2_ctx (5'd0), .plane2_seq (8'd0), .plane2_data (128'd0), .plane2_credit (credit[2]),
    .plane3_valid (1'b0), .plane3_sop (1'b0), .plane3_eop (1'b0), .plane3_ctx (5'd0), .plane3_seq (8'd0), .plane3_data (128'd0), .plane3_credit (credit[3]),
    .plane_release_valid (release_valid), .plane_release_ctx (release_ctx), .plane_release_count (release_count),
    .egress_clk (egress_clk), .egress_valid (egress_valid), .egress_ready (1'b0), .egress_data (egress_data),
    .egress_ctx (egress_ctx), .egress_seq (egress_seq), .egress_pair (egress_pair), .egress_beat (egress_beat), .egress_eop (egress_eop),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0), .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata), .irq (irq)
  );

  // Read the chain lengths and inversions of the stitch record
  task automatic read_chains(input string path);
    int file;
    int found;
    int chain;
    int chain_length;
    int chain_inverting;
    string line;
    string in_name;
    string out_name;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: FAIL, cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      found = $sscanf(line, "%d %s %s %d %d", chain, in_name, out_name, chain_length, chain_inverting);
      if (found != 5 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "scan_shift: FAIL, unreadable chain line: %s", line);
      if (in_name != $sformatf("scan_in[%0d]", chain) || out_name != $sformatf("scan_out[%0d]", chain))
        $fatal(1, "scan_shift: FAIL, chain %0d is recorded on %s and %s", chain, in_name, out_name);
      if (seen[chain])
        $fatal(1, "scan_shift: FAIL, chain %0d is recorded twice", chain);
      seen[chain] = 1;
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    $fclose(file);
    foreach (seen[index])
      if (!seen[index])
        $fatal(1, "scan_shift: FAIL, chain %0d is missing from %s", index, path);
  endtask

  initial begin
    string path;
    int seed;
    int longest;
    logic [31:0] state;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: FAIL, no +chains= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);

    // Build each chain's pattern: a 0011 flush, then pseudo-random bits
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    cycles = longest + MARGIN;
    foreach (length[chain]) begin
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = (bit_index < 8) ? bit_index[1] : state[31];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    $display("scan_shift: %0d chains read, longest %0d flops, shifting %0d cycles of scan_clk", CHAINS, longest, cycles);

    // Settle the clock gates and muxes with scan_clk low
    #20;

    // Shift every chain at once, sampling scan_out while scan_clk is low
    // A bit put on scan_in before edge n must leave scan_out after edge
    // n + length - 1, inverted once for every flop of the chain.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverting[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #2.5 scan_clk = 1;
      #2.5 scan_clk = 0;
      if (cycle % 200 == 199)
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report each chain
    chains_ok = 0;
    foreach (length[chain]) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        chains_ok++;
        $display("scan_shift: chain %0d ok, %0d flops, %0s, %0d bits out as shifted in",
                 chain, length[chain], inverting[chain] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        $display("scan_shift: chain %0d BROKEN, %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], mismatches[chain], checked[chain], first_miss[chain]);
      end
    end
    $display("FIGURE scan_chains_ok %0d", chains_ok);
    if (chains_ok == CHAINS)
      $display("scan_shift: PASS, all %0d chains shift", CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains broken", CHAINS - chains_ok, CHAINS);
    $finish;
  end
endmodule
