// Quilotoa-RAB top level

module quilotoa_rab #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         pll_hi,
  input  logic         pll_lo,
  input  logic         clk_fab,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,

  input  logic         plane0_valid,
  input  logic         plane0_sop,
  input  logic         plane0_eop,
  input  logic [4:0]   plane0_ctx,
  input  logic [7:0]   plane0_seq,
  input  logic [127:0] plane0_data,
  output logic         plane0_credit,

  input  logic         plane1_valid,
  input  logic         plane1_sop,
  input  logic         plane1_eop,
  input  logic [4:0]   plane1_ctx,
  input  logic [7:0]   plane1_seq,
  input  logic [127:0] plane1_data,
  output logic         plane1_credit,

  input  logic         plane2_valid,
  input  logic         plane2_sop,
  input  logic         plane2_eop,
  input  logic [4:0]   plane2_ctx,
  input  logic [7:0]   plane2_seq,
  input  logic [127:0] plane2_data,
  output logic         plane2_credit,

  input  logic         plane3_valid,
  input  logic         plane3_sop,
  input  logic         plane3_eop,
  input  logic [4:0]   plane3_ctx,
  input  logic [7:0]   plane3_seq,
  input  logic [127:0] plane3_data,
  output logic         plane3_credit,

  output logic         plane_release_valid,
  output logic [4:0]   plane_release_ctx,
  output logic [1:0]   plane_release_count,

  output logic         egress_clk,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [255:0] egress_data,
  output logic [4:0]   egress_ctx,
  output logic [7:0]   egress_seq,
  output logic         egress_pair,
  output logic [1:0]   egress_beat,
  output logic [1:0]   egress_eop,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  // Every access writes the whole word, so hsize is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         scan_clk,
  input  logic         test_mode,
  // Scan insertion connects the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int COUNT_WIDTH   = $clog2(FIFO_DEPTH + 1);
  localparam int RELEASE_DEPTH = 4;

  logic                   clk_core_mux;
  logic                   clk_core;
  logic                   clk_fab_tree;
  logic                   either_reset_n;
  logic                   both_clear_n;
  logic                   fab_reset_n;
  logic                   core_reset_n;
  logic                   core_ready;
  logic                   core_ready_fab;

  logic                   rate_request;
  logic                   rate_active;
  logic                   switch_busy;
  logic [3:0]             plane_enable;

  logic [3:0]             plane_valid;
  logic [3:0]             plane_sop;
  logic [3:0]             plane_eop;
  logic [3:0][4:0]        plane_ctx;
  logic [3:0][7:0]        plane_seq;
  logic [3:0][127:0]      plane_data;
  logic [3:0]             plane_credit;

  logic [3:0]             fifo_clear;
  logic [3:0]             fifo_push;
  logic [3:0][142:0]      fifo_data;
  logic [3:0][COUNT_WIDTH-1:0] fifo_used;
  logic [3:0]             beat_valid;
  logic [3:0][142:0]      beat_data;
  logic [3:0]             beat_pop;

  logic                   release_valid;
  logic                   release_push;
  logic [4:0]             release_ctx;
  logic [1:0]             release_count;
  logic [2:0]             release_used;
  logic                   release_full;
  logic                   release_pending;
  logic [6:0]             release_head;

  logic [6:0]             status_addr;
  logic [31:0]            status_data;
  logic                   core_read_request;
  logic [6:0]             core_read_address;
  logic                   core_read_done;
  logic [31:0]            core_read_data;
  logic [2:0]             event_core;
  logic [2:0]             event_fab;

  // Mux the core clock
  rab_clock_mux u_clock_mux (
    .pll_hi       (pll_hi),
    .pll_lo       (pll_lo),
    .clk_fab      (clk_fab_tree),
    .fab_rst_n    (fab_rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .rate_request (rate_request),
    .rate_active  (rate_active),
    .switch_busy  (switch_busy),
    .clk_core     (clk_core_mux)
  );

  // Replace both clocks by scan_clk in test mode
  rab_scan_mux u_scan_mux_core (
    .clk_function (clk_core_mux),
    .clk_scan     (scan_clk),
    .test_mode    (test_mode),
    .clk_out      (clk_core)
  );

  rab_scan_mux u_scan_mux_fab (
    .clk_function (clk_fab),
    .clk_scan     (scan_clk),
    .test_mode    (test_mode),
    .clk_out      (clk_fab_tree)
  );

  assign egress_clk = clk_core;

  // Synchronize the resets
  assign either_reset_n = fab_rst_n & core_rst_n;
  assign both_clear_n   = fab_rst_n | core_rst_n;

  rab_reset_sync #(
    .STAGES (2)
  ) u_reset_fab (
    .clk          (clk_fab_tree),
    .reset_n      (fab_rst_n),
    .clear_n      (1'b1),
    .test_mode    (test_mode),
    .sync_reset_n (fab_reset_n)
  );

  // Hold the core stages in reset while clk_core is stopped
  rab_reset_sync #(
    .STAGES (3)
  ) u_reset_core (
    .clk          (clk_core),
    .reset_n      (either_reset_n),
    .clear_n      (both_clear_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  // Flag the core ready once it has been clocked out of reset
  // Either reset clears the flag at once, while the core reset synchronizer
  // samples the same net. The flag is never scanned.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_core or negedge either_reset_n) begin
    if (!either_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_reset_n;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  rab_sync u_sync_core_ready (
    .clk     (clk_fab_tree),
    .clear_n (1'b1),
    .d       (core_ready),
    .q       (core_ready_fab)
  );

  // Gather the plane ports
  assign plane_valid = {plane3_valid, plane2_valid, plane1_valid, plane0_valid};
  assign plane_sop   = {plane3_sop, plane2_sop, plane1_sop, plane0_sop};
  assign plane_eop   = {plane3_eop, plane2_eop, plane1_eop, plane0_eop};
  assign plane_ctx   = {plane3_ctx, plane2_ctx, plane1_ctx, plane0_ctx};
  assign plane_seq   = {plane3_seq, plane2_seq, plane1_seq, plane0_seq};
  assign plane_data  = {plane3_data, plane2_data, plane1_data, plane0_data};

  assign plane0_credit = plane_credit[0];
  assign plane1_credit = plane_credit[1];
  assign plane2_credit = plane_credit[2];
  assign plane3_credit = plane_credit[3];

  // Receive each plane into its FIFO
  for (genvar plane = 0; plane < 4; plane++) begin : gen_plane
    rab_plane_rx #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_plane_rx (
      .clk          (clk_fab_tree),
      .reset_n      (fab_reset_n),
      .plane_enable (plane_enable[plane]),
      .core_ready   (core_ready_fab),
      .valid        (plane_valid[plane]),
      .sop          (plane_sop[plane]),
      .eop          (plane_eop[plane]),
      .ctx          (plane_ctx[plane]),
      .seq          (plane_seq[plane]),
      .data         (plane_data[plane]),
      .credit       (plane_credit[plane]),
      .fifo_clear   (fifo_clear[plane]),
      .fifo_push    (fifo_push[plane]),
      .fifo_data    (fifo_data[plane]),
      .fifo_used    (fifo_used[plane])
    );

    rab_cdc_fifo #(
      .WIDTH (143),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .test_mode   (test_mode),
      .write_clk   (clk_fab_tree),
      .write_clear (fifo_clear[plane]),
      .push        (fifo_push[plane]),
      .write_data  (fifo_data[plane]),
      .write_used  (fifo_used[plane]),
      .read_clk    (clk_core),
      .read_clear  (~core_reset_n),
      .read_enable (core_ready),
      .pop         (beat_pop[plane]),
      .read_valid  (beat_valid[plane]),
      .read_data   (beat_data[plane])
    );
  end

  // Core datapath
  rab_core u_core (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .egress_clear_n  (both_clear_n),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pop        (beat_pop),
    .release_valid   (release_valid),
    .release_ctx     (release_ctx),
    .release_count   (release_count),
    .release_full    (release_full),
    .egress_valid    (egress_valid),
    .egress_ready    (egress_ready),
    .egress_data     (egress_data),
    .egress_ctx      (egress_ctx),
    .egress_seq      (egress_seq),
    .egress_pair     (egress_pair),
    .egress_beat     (egress_beat),
    .egress_eop      (egress_eop),
    .status_addr     (status_addr),
    .status_data     (status_data),
    .event_window    (event_core[0]),
    .event_duplicate (event_core[1]),
    .event_framing   (event_core[2])
  );

  // Carry releases back to clk_fab
  // Either reset stops the pushes at once through core_ready, before the
  // fabric side flushes its read pointer.
  assign release_push = release_valid & core_ready;

  rab_cdc_fifo #(
    .WIDTH (7),
    .DEPTH (RELEASE_DEPTH)
  ) u_release_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk_core),
    .write_clear (~core_reset_n),
    .push        (release_push),
    .write_data  ({release_count, release_ctx}),
    .write_used  (release_used),
    .read_clk    (clk_fab_tree),
    .read_clear  (~fab_reset_n | ~core_ready_fab),
    .read_enable (1'b1),
    .pop         (release_pending),
    .read_valid  (release_pending),
    .read_data   (release_head)
  );

  // Register the full flag for the next cycle
  // The count takes this cycle's push and the read pointer as synchronized
  // now. The read pointer can only move on, so the flag may stay set a cycle
  // longer than needed but is never late, and the dispatch reads a flop.
  // Any count at or above the depth reads full.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      release_full <= 1'b0;
    else
      release_full <= (4'(release_used) + 4'(release_push)) >= 4'(RELEASE_DEPTH);
  end

  // Register the release port
  always_ff @(posedge clk_fab_tree) begin
    if (!fab_reset_n) begin
      plane_release_valid <= 1'b0;
      plane_release_ctx   <= '0;
      plane_release_count <= '0;
    end else begin
      plane_release_valid <= release_pending;
      if (release_pending) begin
        plane_release_ctx   <= release_head[4:0];
        plane_release_count <= release_head[6:5];
      end
    end
  end

  // Registers and their crossings
  rab_regs u_regs (
    .clk               (clk_fab_tree),
    .reset_n           (fab_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .rate_request      (rate_request),
    .plane_enable      (plane_enable),
    .rate_active       (rate_active),
    .switch_busy       (switch_busy),
    .core_ready        (core_ready_fab),
    .core_event        (event_fab),
    .core_read_request (core_read_request),
    .core_read_address (core_read_address),
    .core_read_done    (core_read_done),
    .core_read_data    (core_read_data)
  );

  rab_read_bridge u_read_bridge (
    .clk_fab      (clk_fab_tree),
    .fab_reset_n  (fab_reset_n),
    .core_ready   (core_ready_fab),
    .read_request (core_read_request),
    .read_address (core_read_address),
    .read_done    (core_read_done),
    .read_data    (core_read_data),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .status_addr  (status_addr),
    .status_data  (status_data)
  );

  rab_event_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .event_core   (event_core),
    .clk_fab      (clk_fab_tree),
    .fab_reset_n  (fab_reset_n),
    .core_ready   (core_ready_fab),
    .event_fab    (event_fab)
  );

  // Leave the chains to the scan flow
  assign scan_out = '0;

endmodule
