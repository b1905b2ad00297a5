// Quilotoa-RAB top-level testbench
`timescale 1ns/1ps

module quilotoa_rab_tb #(
  // Set it to the FIFO_DEPTH of the block under test in sizing runs
  parameter int DEPTH = 8
);

  import rab_model_pkg::*;

  localparam real RESET_NS = 16.0;

  // Edges that each domain goes on for after its reset falls
  localparam int CORE_RESET_EDGES = 3;
  localparam int FAB_RESET_EDGES = 2;
  localparam int LATENCY_LIMIT = 9;
  localparam int WAIT_LIMIT = 160;
  localparam int AGE_LIMIT = 16;

  // Merge edge of an uncontended cell, counted from the pop of its last beat.
  // No cell can be ready earlier, so it bounds every wait from below.
  localparam int MERGE_EDGE = 3;

  // With egress_ready held high, a dispatch is chosen at most this many core
  // cycles before its first beat is offered: one dispatch ahead, with margin.
  localparam int CHOICE_AHEAD = 12;

  // A last beat whose credit has come back waits only while egress reads hold
  // its bank. It is certainly written once the bank has had WRITE_FREE
  // read-free cycles (four planes of four beats) and the write pipeline.
  localparam int WRITE_FREE = 16;
  localparam int WRITE_PIPELINE = 4;
  localparam int IDLE_MARGIN = 8;
  localparam int BANK_HISTORY = 4096;

  // An error event reaches IRQ_STATUS within this many fabric cycles of the
  // credit that shows its beat left the FIFO: the check stage, and 8 cycles
  // of event crossing with margin.
  localparam int IRQ_EVENT_CYCLES = 14;
  localparam longint NEVER = 64'h7fff_ffff_ffff;

  localparam int AHB_WAIT_LIMIT = 80;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CELLS_ACCEPTED = 12'h040;
  localparam logic [11:0] ADDR_CELLS_SENT = 12'h044;
  localparam logic [11:0] ADDR_DROP_WINDOW = 12'h048;
  localparam logic [11:0] ADDR_DROP_DUPLICATE = 12'h04c;
  localparam logic [11:0] ADDR_FRAMING = 12'h050;
  localparam logic [11:0] ADDR_CONTEXT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5241_4201;

  // Ports

  logic pll_hi = 0;
  logic pll_lo = 0;
  logic clk_fab = 0;
  logic scan_clk = 0;
  logic fab_rst_n = 1;
  logic core_rst_n = 1;

  logic plane_valid [PLANES];
  logic plane_sop [PLANES];
  logic plane_eop [PLANES];
  logic [4:0] plane_ctx [PLANES];
  logic [7:0] plane_seq [PLANES];
  logic [127:0] plane_data [PLANES];
  wire plane_credit [PLANES];

  wire release_valid;
  wire [4:0] release_ctx;
  wire [1:0] release_count;

  wire egress_clk;
  wire egress_valid;
  logic egress_ready = 1;
  wire [255:0] egress_data;
  wire [4:0] egress_ctx;
  wire [7:0] egress_seq;
  wire egress_pair;
  wire [1:0] egress_beat;
  wire [1:0] egress_eop;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  // A second slave on the bus stretches its own data phases
  logic other_phase = 0;
  logic other_ready = 1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  initial begin
    for (int p = 0; p < PLANES; p++) begin
      plane_valid[p] = 0;
      plane_sop[p] = 0;
      plane_eop[p] = 0;
      plane_ctx[p] = 0;
      plane_seq[p] = 0;
      plane_data[p] = 0;
    end
  end

  quilotoa_rab dut (
    .pll_hi(pll_hi),
    .pll_lo(pll_lo),
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n),
    .core_rst_n(core_rst_n),
    .plane0_valid(plane_valid[0]),
    .plane0_sop(plane_sop[0]),
    .plane0_eop(plane_eop[0]),
    .plane0_ctx(plane_ctx[0]),
    .plane0_seq(plane_seq[0]),
    .plane0_data(plane_data[0]),
    .plane0_credit(plane_credit[0]),
    .plane1_valid(plane_valid[1]),
    .plane1_sop(plane_sop[1]),
    .plane1_eop(plane_eop[1]),
    .plane1_ctx(plane_ctx[1]),
    .plane1_seq(plane_seq[1]),
    .plane1_data(plane_data[1]),
    .plane1_credit(plane_credit[1]),
    .plane2_valid(plane_valid[2]),
    .plane2_sop(plane_sop[2]),
    .plane2_eop(plane_eop[2]),
    .plane2_ctx(plane_ctx[2]),
    .plane2_seq(plane_seq[2]),
    .plane2_data(plane_data[2]),
    .plane2_credit(plane_credit[2]),
    .plane3_valid(plane_valid[3]),
    .plane3_sop(plane_sop[3]),
    .plane3_eop(plane_eop[3]),
    .plane3_ctx(plane_ctx[3]),
    .plane3_seq(plane_seq[3]),
    .plane3_data(plane_data[3]),
    .plane3_credit(plane_credit[3]),
    .plane_release_valid(release_valid),
    .plane_release_ctx(release_ctx),
    .plane_release_count(release_count),
    .egress_clk(egress_clk),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_ctx(egress_ctx),
    .egress_seq(egress_seq),
    .egress_pair(egress_pair),
    .egress_beat(egress_beat),
    .egress_eop(egress_eop),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting

  string test_name = "workload";
  int errors = 0;
  int max_errors = 1;
  bit trace = 0;

  function automatic void note(string message);
    $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%10.3f ns] ERROR %s: %s", $realtime, test_name, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL (%0d error%s)", errors, errors == 1 ? "" : "s");
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Clocks

  // Every period is a whole multiple of an eighth of the pll_hi period, and
  // clk_fab and pll_lo are offset by a third of that unit, so no clk_fab edge
  // ever coincides with an edge of either PLL clock.
  int unit_ps;
  real hi_half;
  real lo_half;
  real fab_half;
  real min_phase;
  bit running = 0;

  // A drifting pll_lo has its edges placed on an absolute time line, because
  // each delay rounds to 1 ps and would hide a drift below that.
  bit lo_drift_on = 0;
  real lo_next = 0.0;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    unit_ps = int'(period * 1000.0 / 8.0);
    hi_half = 4 * unit_ps / 1000.0;
    fab_half = 5 * unit_ps / 1000.0;
    lo_half = 6 * unit_ps / 1000.0;
    min_phase = hi_half;
    fork
      forever #(hi_half) pll_hi = ~pll_hi;
      begin
        #(unit_ps / 3 / 1000.0);
        forever begin
          clk_fab = ~clk_fab;
          #(fab_half);
        end
      end
      begin
        #(2 * (unit_ps / 3) / 1000.0);
        forever begin
          pll_lo = ~pll_lo;
          if (lo_drift_on) begin
            lo_next += lo_half;
            #(lo_next - $realtime);
          end else begin
            lo_next = $realtime + lo_half;
            #(lo_half);
          end
        end
      end
      forever #(2.5) scan_clk = ~scan_clk;
    join_none
  end

  // Cycle counts

  longint fab_cycle = 0;
  longint core_edges = 0;
  longint snap_now = 0;
  longint fab_edge_core [16];

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
    #(0.010);
  endtask

  task automatic wait_core(int cycles);
    longint target;
    target = core_edges + cycles;
    while (core_edges < target)
      wait_fab(1);
  endtask

  // egress_clk phases

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  bit phase_watch = 0;
  int phases_hi = 0;
  int phases_lo = 0;
  int phases_other = 0;
  real phase_ring [8];
  int phase_index = 0;
  realtime both_reset_time = -1.0;
  bit both_reset_active = 0;
  real shortest_phase = 1.0e6;

  function automatic void record_phase(real length, string level);
    if (!phase_watch)
      return;
    if (length < shortest_phase)
      shortest_phase = length;
    if (length < min_phase - 0.0005)
      fail($sformatf("egress_clk %s phase of %0.3f ns, shorter than %0.3f ns", level, length, min_phase));
    if (length > hi_half - 0.0015 && length < hi_half + 0.0015)
      phases_hi++;
    else if (length > lo_half - 0.0015 && length < lo_half + 0.0015)
      phases_lo++;
    else
      phases_other++;
    phase_ring[phase_index % 8] = length;
    phase_index++;
  endfunction

  always @(posedge egress_clk) begin
    core_edges++;
    if (last_fall >= 0)
      record_phase($realtime - last_fall, "low");
    last_rise = $realtime;
    if (both_reset_active && $realtime > both_reset_time + 5.0)
      fail("egress_clk still running while both resets are asserted");
  end

  always @(negedge egress_clk) begin
    if (last_rise >= 0)
      record_phase($realtime - last_rise, "high");
    last_fall = $realtime;
    if (running)
      egress_tick();
  end

  // Check that the last phases show the given rate
  task automatic check_clock_rate(bit reduced, string what);
    real expected;
    expected = reduced ? lo_half : hi_half;
    wait_core(10);
    for (int i = 0; i < 8; i++)
      if (phase_ring[i] < expected - 0.0015 || phase_ring[i] > expected + 0.0015)
        fail($sformatf("%s: egress_clk phase %0.3f ns, expected %0.3f ns (%s rate)", what,
                       phase_ring[i], expected, reduced ? "reduced" : "full"));
  endtask

  // Port timing

  // Outputs change only at a rising edge of their clock. A change is judged
  // one time step later, once an edge in the same step has been recorded.
  // egress_valid alone may fall between edges while both resets are asserted.
  bit timing_watch = 0;
  realtime fab_rise_time = -1.0;
  realtime egress_rise_time = -1.0;

  always @(posedge clk_fab)
    fab_rise_time = $realtime;

  always @(posedge egress_clk)
    egress_rise_time = $realtime;

  task automatic judge_output(string name, bit fabric, logic [255:0] was, logic [255:0] now, bit exempt);
    realtime changed;
    realtime edge_time;
    string clock;
    changed = $realtime;
    #(0.001);
    edge_time = fabric ? fab_rise_time : egress_rise_time;
    clock = fabric ? "clk_fab" : "egress_clk";
    if (timing_watch && !exempt && (changed - edge_time > 0.0002 || edge_time - changed > 0.0002))
      fail($sformatf("%s changed from 0x%0h to 0x%0h at %0.3f ns, %0.3f ns after the %s edge at %0.3f ns",
                     name, was, now, changed, changed - edge_time, clock, edge_time));
  endtask

  logic [31:0] hrdata_last = 0;
  logic [2:0] ahb_status_last = 0;
  logic [7:0] release_last = 0;
  logic [3:0] credit_last = 0;
  logic [255:0] egress_data_last = 0;
  logic [18:0] egress_fields_last = 0;
  wire [2:0] ahb_status_now = {ahb_hreadyout, ahb_hresp, irq};
  wire [7:0] release_now = {release_valid, release_ctx, release_count};
  wire [3:0] credit_now = {plane_credit[3], plane_credit[2], plane_credit[1], plane_credit[0]};
  wire [18:0] egress_fields_now = {egress_valid, egress_ctx, egress_seq, egress_pair, egress_beat, egress_eop};

  always @(ahb_hrdata) begin
    logic [31:0] was;
    was = hrdata_last;
    hrdata_last = ahb_hrdata;
    if (timing_watch)
      fork
        judge_output("ahb_hrdata", 1, 256'(was), 256'(ahb_hrdata), 0);
      join_none
  end

  always @(ahb_status_now) begin
    logic [2:0] was;
    was = ahb_status_last;
    ahb_status_last = ahb_status_now;
    if (timing_watch)
      fork
        judge_output("{ahb_hreadyout, ahb_hresp, irq}", 1, 256'(was), 256'(ahb_status_now), 0);
      join_none
  end

  always @(release_now) begin
    logic [7:0] was;
    was = release_last;
    release_last = release_now;
    if (timing_watch)
      fork
        judge_output("{plane_release_valid, _ctx, _count}", 1, 256'(was), 256'(release_now), 0);
      join_none
  end

  always @(credit_now) begin
    logic [3:0] was;
    was = credit_last;
    credit_last = credit_now;
    if (timing_watch)
      fork
        judge_output("{plane3_credit, ..., plane0_credit}", 1, 256'(was), 256'(credit_now), 0);
      join_none
  end

  always @(egress_data) begin
    logic [255:0] was;
    was = egress_data_last;
    egress_data_last = egress_data;
    if (timing_watch)
      fork
        judge_output("egress_data", 0, was, egress_data, 0);
      join_none
  end

  // Only a fall of egress_valid alone is spared while both resets are low
  always @(egress_fields_now) begin
    logic [18:0] was;
    bit exempt;
    was = egress_fields_last;
    egress_fields_last = egress_fields_now;
    exempt = !fab_rst_n && !core_rst_n && was[17:0] == egress_fields_now[17:0] && !egress_fields_now[18];
    if (timing_watch)
      fork
        judge_output("{egress_valid, _ctx, _seq, _pair, _beat, _eop}", 0, 256'(was), 256'(egress_fields_now), exempt);
      join_none
  end

  // Model and sender state

  rab_model model = new();

  typedef struct {
    int ctx;
    int seq;
    int gen;
    bit eop;
    int beats;
    bit no_sop;
    bit tracked;
    bit measure;
    bit burst;
    longint start_cycle;
    int expect_outcome;
    int head_lead;
  } cell_req_t;

  typedef struct {
    longint e1;
    longint sent;
    longint pop;
    bit first;
    bit last;
    bit tracked;
    int events;
    int ctx;
    int seq;
    int gen;
  } flight_t;

  cell_req_t plane_queue [PLANES][$];
  flight_t flight [PLANES][$];
  int beat_index [PLANES];
  int held [PLANES];
  int deficit [PLANES];
  longint last_pop [PLANES];
  longint first_pop [PLANES];
  bit sender_on [PLANES];
  int send_percent [PLANES];
  int hold_target [PLANES];

  // The senders spend a credit in the cycle that returns it, one cycle
  // sooner than the interface allows. With credit_lag set they wait for the
  // next cycle, as the interface describes.
  bit credit_lag = 0;
  bit credit_fresh [PLANES];
  longint beats_sent [PLANES];
  longint credit_stalls [PLANES];
  longint shortest_loop = 1000;

  // credit rules
  bit plane_enabled [PLANES];
  bit core_up = 0;
  int credit_grace [PLANES];
  bit topup_watch [PLANES];
  int topup_count [PLANES];
  bit fab_in_reset = 0;
  int fab_reset_cycles = 0;

  // generator
  bit gen_on = 0;
  bit gen_context [CONTEXTS];
  bit gen_plane [PLANES];
  int gen_queue = 2;
  int packet_max = 5;
  int next_seq [CONTEXTS];
  int unreleased [CONTEXTS];
  int packet_left [CONTEXTS];
  int gen_counter = 1;
  int error_percent = 0;
  int error_kind = -1;
  int block_size = 1;
  bit left_open [PLANES];
  int injected_cuts = 0;
  int injected_duplicates = 0;
  int injected_window = 0;
  int injected_orphans = 0;

  initial begin
    for (int p = 0; p < PLANES; p++) begin
      beat_index[p] = 0;
      held[p] = 0;
      deficit[p] = DEPTH;
      last_pop[p] = 0;
      first_pop[p] = -1;
      sender_on[p] = 1;
      send_percent[p] = 100;
      hold_target[p] = -1;
      beats_sent[p] = 0;
      credit_stalls[p] = 0;
      plane_enabled[p] = 1;
      credit_grace[p] = 0;
      topup_watch[p] = 0;
      topup_count[p] = 0;
      gen_plane[p] = 1;
      left_open[p] = 0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      gen_context[c] = 1;
      next_seq[c] = 0;
      unreleased[c] = 0;
      packet_left[c] = 0;
    end
  end

  // Make a cell request with default fields
  function automatic cell_req_t make_cell(int ctx, int seq);
    cell_req_t entry;
    entry.ctx = ctx;
    entry.seq = seq & 255;
    entry.gen = gen_counter;
    gen_counter++;
    entry.eop = $urandom % 2;
    entry.beats = BEATS;
    entry.no_sop = 0;
    entry.tracked = 1;
    entry.measure = 0;
    entry.burst = 0;
    entry.start_cycle = 0;
    entry.expect_outcome = -1;
    entry.head_lead = 0;
    return entry;
  endfunction

  // Take the next sequence number of a context under the window rule
  function automatic cell_req_t next_cell(int ctx);
    cell_req_t entry;
    entry = make_cell(ctx, next_seq[ctx]);
    next_seq[ctx] = (next_seq[ctx] + 1) & 255;
    unreleased[ctx]++;
    if (packet_left[ctx] == 0)
      packet_left[ctx] = random_range(1, packet_max);
    packet_left[ctx]--;
    entry.eop = (packet_left[ctx] == 0);
    entry.expect_outcome = CHECK_ACCEPT;
    return entry;
  endfunction

  function automatic int pick_context();
    int start;
    int ctx;
    start = random_range(0, CONTEXTS - 1);
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx = (start + i) % CONTEXTS;
      if (gen_context[ctx] && unreleased[ctx] < WINDOW)
        return ctx;
    end
    return -1;
  endfunction

  // Queue a request and note whether it leaves a cell open on the plane
  function automatic void push_cell(int p, cell_req_t entry);
    plane_queue[p].push_back(entry);
    if (!entry.no_sop)
      left_open[p] = entry.beats < BEATS;
  endfunction

  // Wrap a generated cell in one kind of sender error
  function automatic void push_with_error(int p, cell_req_t entry);
    cell_req_t extra;
    int kind;
    int filler;
    kind = error_kind >= 0 ? error_kind : random_range(0, 3);
    case (kind)
      0: begin
        // cut after 1 to 3 beats by another cell's sop, then send it whole
        filler = pick_context();
        if (filler < 0) begin
          push_cell(p, entry);
          return;
        end
        extra = entry;
        extra.gen = gen_counter;
        gen_counter++;
        extra.beats = random_range(1, BEATS - 1);
        push_cell(p, extra);
        push_cell(p, next_cell(filler));
        push_cell(p, entry);
        injected_cuts++;
      end
      1: begin
        // a second copy right behind the stored one
        extra = entry;
        extra.gen = gen_counter;
        gen_counter++;
        extra.expect_outcome = CHECK_DUPLICATE;
        push_cell(p, entry);
        push_cell(p, extra);
        injected_duplicates++;
      end
      2: begin
        // far outside the window, ahead of or behind the head
        if ($urandom % 2)
          extra = make_cell(entry.ctx, model.head[entry.ctx] + 128 + random_range(0, 63));
        else
          extra = make_cell(entry.ctx, model.head[entry.ctx] - 1 - random_range(0, 63));
        extra.expect_outcome = CHECK_WINDOW;
        push_cell(p, extra);
        push_cell(p, entry);
        injected_window++;
      end
      default: begin
        // a run of beats without sop between whole cells
        if (!left_open[p]) begin
          extra = make_cell(entry.ctx, entry.seq);
          extra.no_sop = 1;
          extra.beats = random_range(1, BEATS - 1);
          push_cell(p, extra);
          injected_orphans++;
        end
        push_cell(p, entry);
      end
    endcase
  endfunction

  function automatic void generator_step();
    int ctx;
    cell_req_t block [$];
    if (!gen_on)
      return;
    for (int p = 0; p < PLANES; p++) begin
      if (!gen_plane[p] || plane_queue[p].size() >= gen_queue)
        continue;
      ctx = pick_context();
      if (ctx < 0)
        return;

      // a block of one context sprayed in shuffled order
      if (block_size > 1 && WINDOW - unreleased[ctx] >= block_size) begin
        block.delete();
        for (int i = 0; i < block_size; i++)
          block.push_back(next_cell(ctx));
        block.shuffle();
        foreach (block[i])
          if (random_range(0, 99) < error_percent)
            push_with_error((p + i) % PLANES, block[i]);
          else
            push_cell((p + i) % PLANES, block[i]);
        continue;
      end

      if (random_range(0, 99) < error_percent)
        push_with_error(p, next_cell(ctx));
      else
        push_cell(p, next_cell(ctx));
    end
  endfunction

  // Restart every context at sequence 0 after a reset
  function automatic void restart_contexts();
    for (int c = 0; c < CONTEXTS; c++) begin
      next_seq[c] = 0;
      unreleased[c] = 0;
      packet_left[c] = 0;
    end
  endfunction

  // IRQ expectation

  bit [3:0] irq_bits = 0;
  longint irq_settle [4] = '{0, 0, 0, 0};
  bit [3:0] irq_enable = 4'b0001;
  longint irq_enable_settle = 0;

  // An event of a beat on its way: the bit may rise from now on
  function automatic void irq_event(int events);
    for (int i = 1; i < 4; i++)
      if (events & (1 << i)) begin
        if (!irq_bits[i]) begin
          irq_bits[i] = 1;
          irq_settle[i] = NEVER;
        end
      end
  endfunction

  // The beat of an event has left its FIFO: the bit must be up soon
  function automatic void irq_popped(int events);
    for (int i = 1; i < 4; i++)
      if ((events & (1 << i)) && irq_bits[i] && irq_settle[i] == NEVER)
        irq_settle[i] = fab_cycle + IRQ_EVENT_CYCLES;
  endfunction

  function automatic bit [3:0] irq_uncertain();
    bit [3:0] bits;
    for (int i = 0; i < 4; i++)
      bits[i] = fab_cycle <= irq_settle[i];
    return bits;
  endfunction

  function automatic void irq_step();
    bit [3:0] unsure;
    bit [3:0] sure;
    if (fab_cycle <= irq_enable_settle || fab_in_reset)
      return;
    unsure = irq_uncertain() & irq_enable;
    sure = irq_bits & irq_enable & ~irq_uncertain();
    if (sure != 0) begin
      if (irq !== 1'b1)
        fail($sformatf("irq low with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq_bits, irq_enable));
    end else if (unsure == 0) begin
      if (irq !== 1'b0)
        fail($sformatf("irq high with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq_bits, irq_enable));
    end
  endfunction

  // Plane senders

  function automatic void plane_idle(int p);
    plane_valid[p] = 0;
    plane_sop[p] = $urandom % 2;
    plane_eop[p] = $urandom % 2;
    plane_ctx[p] = $urandom;
    plane_seq[p] = $urandom;
    plane_data[p] = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void plane_step(int p);
    cell_req_t entry;
    flight_t beat;
    int events;
    int outcome;
    int b;
    plane_idle(p);
    if (sender_on[p] && plane_queue[p].size() > 0 && held[p] == 0)
      credit_stalls[p]++;
    if (!sender_on[p] || plane_queue[p].size() == 0 || held[p] == 0)
      return;
    if (credit_lag && credit_fresh[p] && held[p] == 1)
      return;
    entry = plane_queue[p][0];
    b = beat_index[p];
    if (fab_cycle < entry.start_cycle)
      return;
    if (hold_target[p] >= 0 && DEPTH - held[p] >= hold_target[p])
      return;
    if (!(entry.burst && b > 0) && random_range(0, 99) >= send_percent[p])
      return;

    // drive the beat; sideband fields are random off the first beat
    plane_valid[p] = 1;
    plane_sop[p] = (b == 0) && !entry.no_sop;
    if (plane_sop[p]) begin
      plane_eop[p] = entry.eop;
      plane_ctx[p] = entry.ctx;
      plane_seq[p] = entry.seq;
    end
    if (entry.tracked)
      plane_data[p] = beat_data(entry.ctx, entry.seq, b % BEATS, entry.gen);
    held[p]--;
    beats_sent[p]++;

    // track the beat until its credit returns
    beat.e1 = fab_cycle + 2;
    beat.sent = fab_cycle;
    beat.pop = -1;
    beat.first = plane_sop[p];
    beat.last = (b == BEATS - 1) && !entry.no_sop;
    beat.tracked = entry.tracked;
    beat.ctx = entry.ctx;
    beat.seq = entry.seq;
    beat.gen = entry.gen;

    // follow the beat in the model
    events = 0;
    if (entry.tracked) begin
      if (plane_sop[p]) begin
        // A release that the core has taken before the check, but that
        // the release port shows only later, moves the model's head early
        model.head[entry.ctx] = (model.head[entry.ctx] + entry.head_lead) & 255;
        outcome = model.first_beat(p, entry.ctx, entry.seq, entry.gen, entry.eop, events);
        model.head[entry.ctx] = (model.head[entry.ctx] - entry.head_lead) & 255;
        if (entry.expect_outcome >= 0 && outcome != entry.expect_outcome)
          fail($sformatf("bench: plane %0d ctx %0d seq %0d outcome %0d, meant %0d", p, entry.ctx,
                         entry.seq, outcome, entry.expect_outcome));
        if (outcome == CHECK_ACCEPT && entry.measure)
          model.set_measure(entry.ctx, entry.seq, entry.gen);
      end else begin
        events = model.next_beat(p);
      end
      irq_event(events);
    end
    beat.events = events;
    flight[p].push_back(beat);

    beat_index[p]++;
    if (beat_index[p] >= entry.beats) begin
      void'(plane_queue[p].pop_front());
      beat_index[p] = 0;
    end
  endfunction

  // Resolve the earliest pop edge of beats written at this clk_fab edge
  always @(posedge clk_fab) begin
    fab_cycle++;
    snap_now = core_edges;
    fab_edge_core[fab_cycle % 16] = snap_now;
    for (int p = 0; p < PLANES; p++)
      for (int i = 0; i < flight[p].size(); i++)
        if (flight[p][i].pop < 0 && flight[p][i].e1 <= fab_cycle) begin
          flight[p][i].pop = (snap_now + 3 > last_pop[p] + 1) ? snap_now + 3 : last_pop[p] + 1;
          last_pop[p] = flight[p][i].pop;
          if (flight[p][i].first)
            first_pop[p] = flight[p][i].pop;
          if (flight[p][i].last && flight[p][i].tracked)
            model.set_pop(flight[p][i].ctx, flight[p][i].seq, flight[p][i].gen, flight[p][i].pop);
          if (flight[p][i].tracked)
            stale_watch = 0;
        end
  end

  // Credits

  function automatic void credit_step();
    flight_t beat;
    int sure;
    for (int p = 0; p < PLANES; p++) begin
      credit_fresh[p] = plane_credit[p] === 1'b1;
      if (fab_in_reset) begin
        if (plane_credit[p] === 1'b1 && fab_reset_cycles > 3)
          fail($sformatf("plane %0d credit during fab_rst_n", p));
        continue;
      end

      if (plane_credit[p] === 1'b1) begin
        if (!(plane_enabled[p] && core_up) && credit_grace[p] == 0)
          fail($sformatf("plane %0d returned a credit while disabled or with the core in reset", p));
        held[p]++;
        if (deficit[p] > 0) begin
          deficit[p]--;
        end else if (flight[p].size() > 0) begin
          beat = flight[p].pop_front();
          irq_popped(beat.events);
          if (fab_cycle - beat.sent + 1 < shortest_loop)
            shortest_loop = fab_cycle - beat.sent + 1;
          if (beat.last && beat.tracked)
            model.set_stored_by(beat.ctx, beat.seq, beat.gen, core_edges);
        end
        if (topup_watch[p]) begin
          topup_count[p]++;
          if (topup_count[p] == DEPTH)
            topup_watch[p] = 0;
        end
      end else if (topup_watch[p] && topup_count[p] > 0) begin
        fail($sformatf("plane %0d returned %0d credits after reset, then paused", p, topup_count[p]));
        topup_watch[p] = 0;
      end

      // count beats that cannot yet have left the FIFO
      sure = 0;
      foreach (flight[p][i])
        if (flight[p][i].pop < 0 || flight[p][i].pop > snap_now)
          sure++;
      if (held[p] + sure > DEPTH)
        fail($sformatf("plane %0d sender holds %0d credits with %0d beats still in the FIFO", p,
                       held[p], sure));
      if (held[p] > DEPTH)
        fail($sformatf("plane %0d sender holds %0d credits", p, held[p]));
      if (credit_grace[p] > 0)
        credit_grace[p]--;
    end
  endfunction

  // Release port and dispatch order

  typedef struct {
    int ctx;
    int count;
  } move_t;

  move_t released_moves [$];
  move_t dispatched_moves [$];
  bit release_relaxed = 0;
  longint releases_seen = 0;

  // Release fields between releases: 0 from fab_rst_n, then the last release
  bit release_fields_known = 0;
  logic [4:0] release_ctx_last = 0;
  logic [1:0] release_count_last = 0;

  function automatic void match_move(move_t move, bit from_release);
    move_t other;
    if (from_release && dispatched_moves.size() > 0) begin
      other = dispatched_moves.pop_front();
    end else if (!from_release && released_moves.size() > 0) begin
      other = released_moves.pop_front();
    end else begin
      if (from_release)
        released_moves.push_back(move);
      else
        dispatched_moves.push_back(move);
      return;
    end
    if (other.ctx != move.ctx || other.count != move.count)
      fail($sformatf("release ctx %0d count %0d does not match dispatch ctx %0d of %0d cells",
                     from_release ? move.ctx : other.ctx, from_release ? move.count : other.count,
                     from_release ? other.ctx : move.ctx, from_release ? other.count : move.count));
  endfunction

  function automatic void release_step();
    move_t move;
    string message;
    if (fab_in_reset) begin
      if (release_valid === 1'b1 && fab_reset_cycles > 3)
        fail("plane_release_valid during fab_rst_n");
      if (fab_reset_cycles > 3) begin
        release_fields_known = 1;
        release_ctx_last = 0;
        release_count_last = 0;
      end
      if (fab_reset_cycles > 3 && (release_ctx !== 5'd0 || release_count !== 2'd0))
        fail($sformatf("plane_release_ctx %0d and count %0d during fab_rst_n", release_ctx, release_count));
      return;
    end
    if (release_valid !== 1'b1) begin
      if (release_fields_known && (release_ctx !== release_ctx_last || release_count !== release_count_last))
        fail($sformatf("plane_release_ctx %0d and count %0d changed without a release, last ctx %0d count %0d",
                       release_ctx, release_count, release_ctx_last, release_count_last));
      return;
    end
    release_ctx_last = release_ctx;
    release_count_last = release_count;
    releases_seen++;
    move.ctx = release_ctx;
    move.count = release_count;
    message = model.take_release(move.ctx, move.count);
    if (unreleased[move.ctx] >= move.count)
      unreleased[move.ctx] -= move.count;
    else
      unreleased[move.ctx] = 0;
    if (release_relaxed)
      return;
    if (message != "")
      fail(message);
    match_move(move, 1);
  endfunction

  // Egress receiver and scoreboard

  typedef struct {
    logic valid;
    logic [255:0] data;
    logic [4:0] ctx;
    logic [7:0] seq;
    logic pair;
    logic [1:0] beat;
    logic [1:0] eop;
  } egress_t;

  typedef struct {
    int ctx;
    int seq;
    bit pair;
    longint pop;
    longint offer;
    int latency;
    bit measured;
  } latency_t;

  egress_t egress_last;
  bit ready_last = 0;
  longint offer_edge = 0;
  bit offer_rose = 0;
  bit egress_cancel = 0;
  bit egress_relaxed = 0;
  bit egress_must_idle = 0;
  bit stale_watch = 0;

  // dispatch in progress
  bit in_dispatch = 0;
  int dispatch_ctx;
  int dispatch_seq;
  bit dispatch_pair;
  logic [1:0] dispatch_eop;
  int dispatch_gen [2];
  int dispatch_next_beat;
  longint last_offer [CONTEXTS];
  longint bank_read_mark [8][BANK_HISTORY];
  longint bank_command_mark [8][BANK_HISTORY];

  // ready pattern: 0 high, 1 random, 2 long runs, 3 low, 4 low until the
  // core edge ready_from and high from it on
  int ready_mode = 0;
  int ready_percent = 50;
  int ready_run_left = 0;
  bit ready_run_level = 1;
  int ready_high_run = 0;
  longint ready_from = 0;
  longint first_transfer = -1;

  // checks and measures
  bit wait_check = 0;
  bit idle_check = 0;
  bit pair_rule_check = 0;
  bit lone_order_check = 0;
  longint ready_floor [CONTEXTS];
  int worst_wait = 0;
  latency_t latency_log [$];
  bit throughput_on = 0;
  longint throughput_cycles = 0;
  longint throughput_halves = 0;
  longint throughput_idle = 0;
  longint throughput_lone = 0;
  longint lone_dispatches = 0;
  longint lone_with_partner = 0;
  longint lone_checked = 0;
  longint shortest_lone_wait = NEVER;
  longint pair_dispatches = 0;
  longint beats_received = 0;

  initial begin
    for (int c = 0; c < CONTEXTS; c++) begin
      last_offer[c] = -1000;
      ready_floor[c] = -1000;
    end
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < BANK_HISTORY; i++) begin
        bank_read_mark[b][i] = -1;
        bank_command_mark[b][i] = -1;
      end
    egress_last.valid = 0;
  end

  function automatic egress_t sample_egress();
    egress_t now;
    now.valid = egress_valid;
    now.data = egress_data;
    now.ctx = egress_ctx;
    now.seq = egress_seq;
    now.pair = egress_pair;
    now.beat = egress_beat;
    now.eop = egress_eop;
    return now;
  endfunction

  function automatic void clear_dispatch_state();
    in_dispatch = 0;
    released_moves.delete();
    dispatched_moves.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      last_offer[c] = -1000;
      ready_floor[c] = -1000;
    end
  endfunction

  // A lone cell leaves ahead of a ready pair only once it has waited
  // AGE_LIMIT cycles. The pair counts only when it was stored before the lone
  // cell could be ready and no other write was pending, because a starved
  // write may keep a pair off its banks. With egress flowing, the lone cell's
  // last beat is written no earlier than X2 (edge 2) at an edge free of read
  // commands, and it is ready one edge later.
  function automatic void lone_before_pair(int ctx, int seq, longint pop, longint offered);
    longint ready_least;
    longint wait_most;
    int other_seq;
    cell_t second;
    int ctx_of;
    int seq_of;
    foreach (model.cells[k]) begin
      ctx_of = k / 256;
      seq_of = k % 256;
      if ((ctx_of == ctx && seq_of == seq) || model.cells[k].sent)
        continue;
      if (!model.cells[k].complete)
        return;
      if (stored_certain(ctx_of, seq_of, pop) >= pop)
        return;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (c == ctx)
        continue;
      other_seq = model.oldest_waiting(c);
      if (other_seq < 0)
        continue;
      second = model.get(c, other_seq + 1);
      if (!second.complete || second.sent)
        continue;
      lone_checked++;
      ready_least = write_edge_least(seq % 8, pop + 2, offered) + 1;
      if (ready_floor[ctx] > ready_least)
        ready_least = ready_floor[ctx];
      wait_most = (offered - 3) - ready_least;
      if (trace)
        note($sformatf("ctx %0d seq %0d left alone ahead of ctx %0d after at most %0d cycles", ctx, seq, c,
                       wait_most));
      if (wait_most < shortest_lone_wait)
        shortest_lone_wait = wait_most;
      if (wait_most < AGE_LIMIT)
        fail($sformatf("ctx %0d seq %0d left alone at core cycle %0d after a wait of at most %0d cycles, while ctx %0d held the pair from seq %0d",
                       ctx, seq, offered, wait_most, c, other_seq));
      return;
    end
  endfunction

  // Start of a dispatch: order, pairing, waits and latency
  function automatic void dispatch_begin(egress_t beat, longint offered, bit rose);
    string message;
    move_t move;
    cell_t entry;
    cell_t next;
    longint ready_by;
    longint wait_cycles;
    longint ready_least;
    longint wait_most;
    latency_t record;

    message = model.dispatch_start(beat.ctx, beat.seq, beat.pair, beat.eop, dispatch_gen[0], dispatch_gen[1]);
    if (message != "") begin
      fail(message);
      return;
    end
    in_dispatch = 1;
    dispatch_ctx = beat.ctx;
    dispatch_seq = beat.seq;
    dispatch_pair = beat.pair;
    dispatch_eop = beat.eop;
    dispatch_next_beat = 0;
    move.ctx = beat.ctx;
    move.count = beat.pair ? 2 : 1;
    if (!release_relaxed)
      match_move(move, 0);
    if (beat.pair)
      pair_dispatches++;
    else
      lone_dispatches++;
    if (throughput_on && !beat.pair)
      throughput_lone++;

    // A lone cell that cannot have waited AGE_LIMIT cycles obeys the pair
    // rules. Its partner counts only when stored before the earliest choice,
    // which is known once egress_ready has been high long enough to empty
    // the egress queue.
    entry = model.get(beat.ctx, beat.seq);
    ready_least = ready_floor[beat.ctx];
    if (entry.pop_edge >= 0 && entry.pop_edge + MERGE_EDGE > ready_least)
      ready_least = entry.pop_edge + MERGE_EDGE;
    wait_most = (offered - 3) - ready_least;
    if (!beat.pair) begin
      next = model.get(beat.ctx, beat.seq + 1);
      if (next.complete && stored_certain(beat.ctx, beat.seq + 1, offered - 3) + 3 < offered)
        lone_with_partner++;
      if (next.complete && stored_certain(beat.ctx, beat.seq + 1, offered - CHOICE_AHEAD) + CHOICE_AHEAD < offered &&
          ready_high_run >= 2 * CHOICE_AHEAD && wait_most < AGE_LIMIT && !release_relaxed && !egress_relaxed)
        fail($sformatf("ctx %0d seq %0d left alone at core cycle %0d though seq %0d had been stored, after a wait of at most %0d cycles",
                       beat.ctx, beat.seq, offered, (beat.seq + 1) & 255, wait_most));
      if (lone_order_check && entry.pop_edge >= 0)
        lone_before_pair(beat.ctx, beat.seq, entry.pop_edge, offered);
    end

    // no later cell of this context is ready before these were stored
    for (int lane = 0; lane < (beat.pair ? 2 : 1); lane++) begin
      next = model.get(beat.ctx, beat.seq + lane);
      if (next.pop_edge >= 0 && next.pop_edge + MERGE_EDGE > ready_floor[beat.ctx])
        ready_floor[beat.ctx] = next.pop_edge + MERGE_EDGE;
    end

    // oldest ready cell waits at most WAIT_LIMIT core cycles
    entry = model.get(beat.ctx, beat.seq);
    ready_by = stored_certain(beat.ctx, beat.seq, offered - 3);
    if (wait_check && ready_by != NEVER) begin
      ready_by = ready_by + 3;
      if (last_offer[beat.ctx] > ready_by)
        ready_by = last_offer[beat.ctx];
      wait_cycles = offered - ready_by;
      if (wait_cycles > worst_wait)
        worst_wait = wait_cycles;
      if (wait_cycles > WAIT_LIMIT)
        fail($sformatf("ctx %0d seq %0d waited %0d core cycles after it was ready", beat.ctx,
                       beat.seq, wait_cycles));
    end
    if (trace)
      note($sformatf("dispatch ctx %0d seq %0d pair %0b offered at core cycle %0d, stored by %0d, previous offer %0d",
                     beat.ctx, beat.seq, beat.pair, offered, entry.stored_by, last_offer[beat.ctx]));
    last_offer[beat.ctx] = offered;

    // cells that complete at most one cycle apart leave as a pair
    if (pair_rule_check && !beat.pair && model.oldest_waiting(beat.ctx) >= 0) begin
      if (model.cells.exists(model.key(beat.ctx, beat.seq + 1))) begin
        next = model.get(beat.ctx, beat.seq + 1);
        if (next.complete && next.pop_edge >= 0 && entry.pop_edge >= 0 &&
            next.pop_edge - entry.pop_edge <= 1)
          fail($sformatf("ctx %0d seq %0d left alone though seq %0d completed %0d cycle(s) later",
                         beat.ctx, beat.seq, (beat.seq + 1) & 255, next.pop_edge - entry.pop_edge));
      end
    end

    // first-beat latency of measured cells
    for (int lane = 0; lane < (beat.pair ? 2 : 1); lane++) begin
      entry = model.get(beat.ctx, beat.seq + lane);
      if (!entry.measure)
        continue;
      record.ctx = beat.ctx;
      record.seq = (beat.seq + lane) & 255;
      record.pair = beat.pair;
      record.pop = entry.pop_edge;
      record.offer = offered;
      record.latency = offered - entry.pop_edge;
      record.measured = rose;
      latency_log.push_back(record);
    end
  endfunction

  function automatic void egress_transfer(egress_t beat, longint offered, bit rose);
    logic [127:0] expected;
    beats_received++;
    if (throughput_on)
      throughput_halves += beat.pair ? 2 : 1;

    if (!in_dispatch) begin
      if (beat.beat != 0) begin
        fail($sformatf("dispatch of ctx %0d seq %0d starts with beat %0d", beat.ctx, beat.seq, beat.beat));
        return;
      end
      dispatch_begin(beat, offered, rose);
      if (!in_dispatch)
        return;
    end else if (beat.beat != dispatch_next_beat || beat.ctx != dispatch_ctx ||
                 beat.seq != dispatch_seq || beat.pair != dispatch_pair || beat.eop != dispatch_eop) begin
      fail($sformatf("beat %0d of ctx %0d seq %0d pair %0b eop %0b inside dispatch ctx %0d seq %0d pair %0b eop %0b at beat %0d",
                     beat.beat, beat.ctx, beat.seq, beat.pair, beat.eop, dispatch_ctx, dispatch_seq,
                     dispatch_pair, dispatch_eop, dispatch_next_beat));
      return;
    end

    // compare lane data
    expected = beat_data(dispatch_ctx, dispatch_seq, beat.beat, dispatch_gen[0]);
    if (beat.data[127:0] !== expected)
      fail($sformatf("ctx %0d seq %0d beat %0d lane 0 data %h, expected %h", dispatch_ctx,
                     dispatch_seq, beat.beat, beat.data[127:0], expected));
    if (dispatch_pair) begin
      expected = beat_data(dispatch_ctx, (dispatch_seq + 1) & 255, beat.beat, dispatch_gen[1]);
      if (beat.data[255:128] !== expected)
        fail($sformatf("ctx %0d seq %0d beat %0d lane 1 data %h, expected %h", dispatch_ctx,
                       (dispatch_seq + 1) & 255, beat.beat, beat.data[255:128], expected));
    end

    dispatch_next_beat++;
    if (dispatch_next_beat == BEATS) begin
      model.dispatch_end(dispatch_ctx, dispatch_seq, dispatch_pair);
      in_dispatch = 0;
    end
  endfunction

  // Mark the cycles in which an offered beat was read from its bank, and the
  // edge at which its read command took the bank register (edge 5 of the
  // plan's pipeline, two before the offer while egress flows)
  function automatic void mark_bank_read(int bank, longint offered);
    for (longint edge_number = offered - 3; edge_number < offered; edge_number++)
      if (edge_number >= 0)
        bank_read_mark[bank][edge_number % BANK_HISTORY] = edge_number;
    if (offered >= 2)
      bank_command_mark[bank][(offered - 2) % BANK_HISTORY] = offered - 2;
  endfunction

  // First edge from a given one at which no read command holds the bank, the
  // earliest at which a waiting write can load it
  function automatic longint write_edge_least(int bank, longint from, longint limit);
    for (longint edge_number = from; edge_number < limit; edge_number++)
      if (bank_command_mark[bank][edge_number % BANK_HISTORY] != edge_number)
        return edge_number;
    return from;
  endfunction

  // Core edge by which a cell is certainly stored, judged from the credit of
  // its last beat and the reads of its bank before the limit edge
  function automatic longint stored_certain(int ctx, int seq, longint limit);
    cell_t entry;
    longint start;
    int bank;
    int free_cycles;
    entry = model.get(ctx, seq);
    if (!entry.complete || entry.stored_by < 0)
      return NEVER;
    bank = seq % 8;
    start = entry.stored_by;
    if (limit - start > BANK_HISTORY - 8)
      start = limit - BANK_HISTORY + 8;
    free_cycles = 0;
    for (longint edge_number = start; edge_number < limit; edge_number++) begin
      if (bank_read_mark[bank][edge_number % BANK_HISTORY] != edge_number)
        free_cycles++;
      if (free_cycles >= WRITE_FREE)
        return edge_number + WRITE_PIPELINE;
    end
    return NEVER;
  endfunction

  // Is any cell surely ready and waiting
  function automatic int ready_waiting(longint now);
    int seq;
    for (int c = 0; c < CONTEXTS; c++) begin
      seq = model.oldest_waiting(c);
      if (seq < 0)
        continue;
      if (stored_certain(c, seq, now - 3) + IDLE_MARGIN < now)
        return c;
    end
    return -1;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      0: return 1;
      1: return random_range(0, 99) < ready_percent;
      2: begin
        if (ready_run_left == 0) begin
          ready_run_level = !ready_run_level;
          ready_run_left = ready_run_level ? random_range(10, 80) : random_range(60, 400);
        end
        ready_run_left--;
        return ready_run_level;
      end
      4: return core_edges + 1 >= ready_from;
      default: return 0;
    endcase
  endfunction

  task automatic egress_tick();
    egress_t now;
    longint k;
    bit transferred;
    int waiting;
    now = sample_egress();
    k = core_edges;

    if (egress_must_idle && now.valid === 1'b1)
      fail("egress_valid high while the core domain is in reset");
    if (stale_watch && now.valid === 1'b1)
      fail("egress offered a beat after a reset before any new cell had arrived");

    // outputs hold while valid and not ready
    if (egress_last.valid && !ready_last && !egress_relaxed && !egress_cancel) begin
      if (now.valid !== 1'b1)
        fail("egress_valid fell without a transfer");
      else if (now.data !== egress_last.data || now.ctx !== egress_last.ctx ||
               now.seq !== egress_last.seq || now.pair !== egress_last.pair ||
               now.beat !== egress_last.beat || now.eop !== egress_last.eop)
        fail($sformatf("egress outputs changed while egress_ready was low (ctx %0d seq %0d beat %0d to ctx %0d seq %0d beat %0d)",
                       egress_last.ctx, egress_last.seq, egress_last.beat, now.ctx, now.seq, now.beat));
    end

    // beat taken at this edge
    transferred = egress_last.valid && ready_last && !egress_cancel;
    if (transferred && first_transfer < 0)
      first_transfer = k;
    if (transferred)
      egress_transfer(egress_last, offer_edge, offer_rose);

    // new beat offered at this edge, read from its banks just before
    if (now.valid && (!egress_last.valid || transferred)) begin
      offer_edge = k;
      offer_rose = !egress_last.valid;
      mark_bank_read(now.seq % 8, k);
      if (now.pair)
        mark_bank_read((now.seq + 1) % 8, k);
    end

    if (throughput_on) begin
      throughput_cycles++;
      if (!now.valid)
        throughput_idle++;
    end

    // no idle cycle while a cell is ready
    if (idle_check && !now.valid && ready_high_run >= 30 && !egress_relaxed) begin
      waiting = ready_waiting(k);
      if (waiting >= 0)
        fail($sformatf("egress idle at core cycle %0d while ctx %0d seq %0d has been stored since core cycle %0d",
                       k, waiting, model.oldest_waiting(waiting),
                       stored_certain(waiting, model.oldest_waiting(waiting), k - 3)));
    end

    egress_cancel = 0;
    egress_last = now;
    ready_last = choose_ready();
    egress_ready = ready_last;
    ready_high_run = ready_last ? ready_high_run + 1 : 0;
  endtask

  // AHB-Lite master

  typedef struct {
    int id;
    bit write;
    bit other;
    int other_waits;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    bit sequential;
    bit allow_waits;
  } ahb_req_t;

  ahb_req_t ahb_queue [$];
  ahb_req_t ahb_address;
  ahb_req_t ahb_data_phase;
  bit ahb_address_valid = 0;
  bit ahb_data_valid = 0;
  bit ahb_hready_last = 1;
  int ahb_data_cycles = 0;
  int ahb_other_left = 0;
  int ahb_next_id = 1;
  logic [31:0] ahb_result [int];
  longint ahb_done_cycle [int];
  int ahb_waits [int];
  longint ahb_first_wait_free = 0;

  function automatic bit is_core_register(logic [11:0] addr);
    int word;
    word = addr[11:2];
    return (word >= 'h10 && word <= 'h14) || (word >= 'h40 && word <= 'h5f);
  endfunction

  function automatic bit is_fab_register(logic [11:0] addr);
    return addr[11:2] <= 4;
  endfunction

  // Apply a completed write to the register expectation
  function automatic void register_write(ahb_req_t req);
    case (req.addr[11:2])
      1: begin
        for (int p = 0; p < PLANES; p++) begin
          if (plane_enabled[p] && !req.data[4 + p])
            credit_grace[p] = 4;
          plane_enabled[p] = req.data[4 + p];
        end
      end
      3: begin
        for (int i = 0; i < 4; i++)
          if (req.data[i]) begin
            irq_bits[i] = 0;
            irq_settle[i] = fab_cycle + 3;
          end
      end
      4: begin
        irq_enable = req.data[3:0];
        irq_enable_settle = fab_cycle + 3;
      end
      default: ;
    endcase
  endfunction

  function automatic void ahb_step();
    bit hready_now;
    bit mine;

    // move the pipeline across the edge that began this cycle
    if (ahb_hready_last) begin
      ahb_data_valid = ahb_address_valid;
      ahb_data_phase = ahb_address;
      ahb_data_cycles = 0;
      if (ahb_data_valid && ahb_data_phase.other)
        ahb_other_left = ahb_data_phase.other_waits;
      ahb_address_valid = 0;
      if (ahb_queue.size() > 0) begin
        ahb_address = ahb_queue.pop_front();
        ahb_address_valid = 1;
      end
    end
    if (ahb_data_valid)
      ahb_data_cycles++;

    // global hready of this cycle
    other_phase = ahb_data_valid && ahb_data_phase.other;
    if (other_phase) begin
      other_ready = (ahb_other_left == 0);
      if (ahb_other_left > 0)
        ahb_other_left--;
      hready_now = other_ready;
    end else begin
      other_ready = 1;
      hready_now = ahb_hreadyout;
    end
    mine = ahb_data_valid && !ahb_data_phase.other;

    // slave response rules
    if (ahb_hresp !== 1'b0 && !(fab_in_reset && fab_reset_cycles <= 3))
      fail("ahb_hresp is not OKAY");
    if (fab_in_reset && fab_reset_cycles > 3 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low during fab_rst_n");
    if (!mine && ahb_hreadyout !== 1'b1 && !(fab_in_reset && fab_reset_cycles <= 3))
      fail("ahb_hreadyout low outside a data phase");
    if (mine && !fab_in_reset) begin
      if (is_fab_register(ahb_data_phase.addr) && ahb_data_cycles == 1 && !hready_now &&
          !ahb_data_phase.allow_waits && fab_cycle > ahb_first_wait_free)
        fail($sformatf("wait state on fabric register 0x%03h", ahb_data_phase.addr));
      if (is_core_register(ahb_data_phase.addr) && !ahb_data_phase.write && ahb_data_cycles == 1 &&
          hready_now)
        fail($sformatf("core register 0x%03h read without a wait state", ahb_data_phase.addr));
      if (ahb_data_cycles > AHB_WAIT_LIMIT)
        fail($sformatf("read of 0x%03h still waiting after %0d cycles", ahb_data_phase.addr, AHB_WAIT_LIMIT));
    end

    // data phase completes at the next edge
    if (ahb_data_valid && hready_now) begin
      ahb_result[ahb_data_phase.id] = mine ? ahb_hrdata : 32'h0;
      ahb_done_cycle[ahb_data_phase.id] = fab_cycle;
      ahb_waits[ahb_data_phase.id] = ahb_data_cycles - 1;
      if (mine && ahb_data_phase.write && !fab_in_reset)
        register_write(ahb_data_phase);
    end

    // drive the address phase of this cycle
    if (ahb_address_valid) begin
      ahb_hsel = !ahb_address.other;
      ahb_htrans = ahb_address.sequential ? 2'b11 : 2'b10;
      ahb_haddr = ahb_address.addr;
      ahb_hwrite = ahb_address.write;
      ahb_hsize = ahb_address.size;
    end else begin
      ahb_hsel = $urandom % 2;
      ahb_htrans = 2'b00;
      ahb_haddr = $urandom;
      ahb_hwrite = $urandom % 2;
      ahb_hsize = $urandom;
    end
    if (ahb_data_valid && ahb_data_phase.write && !ahb_data_phase.other)
      ahb_hwdata = ahb_data_phase.data;
    else
      ahb_hwdata = $urandom;
    ahb_hready_last = hready_now;
  endfunction

  function automatic int ahb_issue(bit write, logic [11:0] addr, logic [31:0] data);
    ahb_req_t req;
    req.id = ahb_next_id;
    ahb_next_id++;
    req.write = write;
    req.other = 0;
    req.other_waits = 0;
    req.addr = addr;
    req.data = data;
    req.size = 3'd2;
    req.sequential = 0;
    req.allow_waits = 0;
    ahb_queue.push_back(req);
    return req.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done_cycle.exists(id))
      @(negedge clk_fab);
    #(0.001);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    int id;
    id = ahb_issue(1, addr, data);
    ahb_wait(id);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = ahb_issue(0, addr, 0);
    ahb_wait(id);
    data = ahb_result[id];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, addr, expected));
  endtask

  // Abort the bus pipeline when fab_rst_n asserts
  function automatic void ahb_abort();
    if (ahb_data_valid)
      ahb_done_cycle[ahb_data_phase.id] = fab_cycle;
    if (ahb_address_valid)
      ahb_done_cycle[ahb_address.id] = fab_cycle;
    foreach (ahb_queue[i])
      ahb_done_cycle[ahb_queue[i].id] = fab_cycle;
    ahb_queue.delete();
    ahb_data_valid = 0;
    ahb_address_valid = 0;
    ahb_hready_last = 1;
    other_phase = 0;
  endfunction

  // Fabric-side cycle

  always @(negedge clk_fab) begin
    if (running) begin
      if (fab_in_reset)
        fab_reset_cycles++;
      if (both_reset_active && $realtime > both_reset_time + 0.050 && egress_valid !== 1'b0)
        fail("egress_valid high while both resets are asserted");
      credit_step();
      release_step();
      ahb_step();
      irq_step();
      if (fab_in_reset && fab_reset_cycles > 3 && irq !== 1'b0)
        fail("irq high during fab_rst_n");
      generator_step();
      for (int p = 0; p < PLANES; p++)
        plane_step(p);
    end
  end

  // Sequences shared by the tests

  logic [31:0] ctrl_value = 32'h0000_00f0;

  function automatic bit senders_idle();
    for (int p = 0; p < PLANES; p++)
      if (plane_queue[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit credits_home();
    for (int p = 0; p < PLANES; p++)
      if (plane_enabled[p] && core_up && held[p] != DEPTH)
        return 0;
    return 1;
  endfunction

  // Wait until every cell has left and every credit is back
  task automatic wait_quiet(int limit, string what);
    longint start;
    gen_on = 0;
    start = fab_cycle;
    while (!(senders_idle() && model.empty() && !in_dispatch && egress_valid !== 1'b1 &&
             released_moves.size() == 0 && dispatched_moves.size() == 0 && credits_home())) begin
      if (fab_cycle - start > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d cells in the buffer, %0d queued, in dispatch %0b, credits %0d %0d %0d %0d, releases %0d, dispatches %0d unmatched)",
                       what, limit, model.cells.num(), plane_queue[0].size() + plane_queue[1].size() +
                       plane_queue[2].size() + plane_queue[3].size(), in_dispatch, held[0], held[1],
                       held[2], held[3], released_moves.size(), dispatched_moves.size()));
        return;
      end
      wait_fab(1);
    end
  endtask

  // Read a counter mid-traffic and hold it between the model's bounds
  task automatic check_counter_bounds(logic [11:0] addr, string name);
    int low;
    int high;
    logic [31:0] data;
    low = model.cells_sent;
    ahb_read(addr, data);
    high = model.cells_accepted;
    if (data[31:16] != 0 || int'(data[15:0]) < (low & 65535) || int'(data[15:0]) > (high & 65535))
      fail($sformatf("%s read %0d, expected %0d to %0d", name, data, low, high));
  endtask

  task automatic check_context_shape(int ctx);
    logic [31:0] data;
    ahb_read(ADDR_CONTEXT + 4 * ctx, data);
    if (data[31:16] != 0 || ((data[15:8] - data[7:0]) & 8'hff) > WINDOW)
      fail($sformatf("CONTEXT[%0d] head %0d frontier %0d", ctx, data[7:0], data[15:8]));
  endtask

  // Compare every counter with the model
  task automatic check_counters(string what);
    expect_read(ADDR_CELLS_ACCEPTED, model.cells_accepted & 65535, {what, " CELLS_ACCEPTED"});
    expect_read(ADDR_CELLS_SENT, model.cells_sent & 65535, {what, " CELLS_SENT"});
    expect_read(ADDR_DROP_WINDOW, model.drop_window & 65535, {what, " DROP_WINDOW"});
    expect_read(ADDR_DROP_DUPLICATE, model.drop_duplicate & 65535, {what, " DROP_DUPLICATE"});
    expect_read(ADDR_FRAMING, model.framing & 65535, {what, " FRAMING"});
  endtask

  task automatic check_contexts(int first, int count, string what);
    for (int c = first; c < first + count; c++)
      expect_read(ADDR_CONTEXT + 4 * c, model.context_word(c), $sformatf("%s CONTEXT[%0d]", what, c));
  endtask

  task automatic check_status(bit rate, string what);
    expect_read(ADDR_STATUS, {29'd0, 1'b1, 1'b0, rate}, {what, " STATUS"});
  endtask

  task automatic check_irq_status(string what);
    logic [31:0] data;
    bit [3:0] unsure;
    ahb_read(ADDR_IRQ_STATUS, data);
    unsure = irq_uncertain();
    if (data[31:4] != 0 || ((data[3:0] ^ irq_bits) & ~unsure) != 0)
      fail($sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", what, data, irq_bits));
  endtask

  // Drain, then compare every register with the model
  task automatic check_quiet(string what, int contexts);
    wait_quiet(6000, what);
    check_counters(what);
    check_contexts(0, contexts, what);
    check_irq_status(what);
    check_status(ctrl_value[0], what);
    expect_read(ADDR_CTRL, ctrl_value & 32'hf1, {what, " CTRL"});
  endtask

  task automatic write_ctrl(logic [31:0] value);
    ctrl_value = value;
    ahb_write(ADDR_CTRL, value);
  endtask

  task automatic write_irq_enable(logic [3:0] value);
    ahb_write(ADDR_IRQ_ENABLE, {28'd0, value});
  endtask

  // Queue one tracked cell and return its request
  function automatic cell_req_t send_cell(int plane, int ctx, longint start, bit measure);
    cell_req_t entry;
    entry = next_cell(ctx);
    entry.start_cycle = start;
    entry.burst = 1;
    entry.measure = measure;
    plane_queue[plane].push_back(entry);
    return entry;
  endfunction

  // Wait for STATUS.CORE_READY
  task automatic wait_core_ready(string what);
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_STATUS, data);
      if (data[2])
        return;
    end
    fail($sformatf("%s: STATUS.CORE_READY not set", what));
  endtask

  // Poll STATUS until the requested rate is active and no switch is busy
  task automatic wait_rate(bit reduced, string what, output bit saw_busy);
    logic [31:0] data;
    saw_busy = 0;
    for (int i = 0; i < 400; i++) begin
      ahb_read(ADDR_STATUS, data);
      if (data[31:3] != 0 || !data[2])
        fail($sformatf("%s: STATUS 0x%08h", what, data));
      if (data[1])
        saw_busy = 1;
      if (!data[1] && data[0] == reduced) begin
        check_clock_rate(reduced, what);
        return;
      end
    end
    fail($sformatf("%s: rate %0d not reached", what, reduced));
  endtask

  // Let the planes resume after a reset of the core domain
  task automatic begin_core_reset();
    release_relaxed = 1;
    egress_relaxed = 1;
    wait_check = 0;
    core_up = 0;
    for (int p = 0; p < PLANES; p++) begin
      credit_grace[p] = 8;
      sender_on[p] = 0;
      plane_queue[p].delete();
      beat_index[p] = 0;
      hold_target[p] = -1;
      left_open[p] = 0;
    end
    gen_on = 0;
  endtask

  // Forget everything in flight once the core is back out of reset
  task automatic end_core_reset();
    model.reset();
    clear_dispatch_state();
    egress_last.valid = 0;
    ready_last = 0;
    restart_contexts();
    for (int p = 0; p < PLANES; p++)
      last_pop[p] = 0;
    egress_relaxed = 0;
    release_relaxed = 0;
  endtask

  // Assert the core reset alone for the minimum length
  task automatic pulse_core_reset(real length, bit junk);
    longint start_edges;
    begin_core_reset();
    for (int p = 0; p < PLANES; p++)
      plane_enabled[p] = 0;
    irq_bits[0] = 1;
    irq_settle[0] = fab_cycle + 16;
    core_rst_n = 0;
    start_edges = core_edges;
    fork
      begin
        while (core_edges < start_edges + CORE_RESET_EDGES + 1)
          #(0.1);
        if (!core_rst_n)
          egress_must_idle = 1;
      end
    join_none
    if (junk)
      queue_junk();
    #(length);
    if (core_edges - start_edges < CORE_RESET_EDGES + 1)
      fail($sformatf("core_rst_n held %0.1f ns saw only %0d clk_core edges", length, core_edges - start_edges));
    egress_must_idle = 0;
    core_rst_n = 1;
    end_core_reset();
  endtask

  // Complete cells that a plane discards: sent while disabled or in reset
  function automatic void queue_junk();
    cell_req_t entry;
    for (int p = 0; p < PLANES; p++) begin
      if (held[p] - 4 * plane_queue[p].size() < BEATS)
        continue;
      entry = make_cell(random_range(0, CONTEXTS - 1), $urandom);
      entry.tracked = 0;
      entry.burst = 1;
      entry.start_cycle = fab_cycle + 6;
      plane_queue[p].push_back(entry);
      sender_on[p] = 1;
    end
  endfunction

  // Software restart after a core reset: clear CORE_RESET, enable the planes
  // and send in the first cycle after the write
  task automatic restart_after_core_reset(string what);
    logic [31:0] data;
    int write_id;
    int read_id;
    wait_core_ready(what);
    core_up = 1;
    ahb_read(ADDR_CTRL, data);
    if (data[7:4] != 0)
      fail($sformatf("%s: CTRL 0x%08h, plane enables not cleared", what, data));
    check_irq_status(what);
    if (irq_enable[0] && irq !== 1'b1)
      fail($sformatf("%s: irq low after a core reset", what));
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    register_discard_check(what);

    // re-enable with a beat queued on every plane that holds a credit
    for (int p = 0; p < PLANES; p++) begin
      plane_queue[p].delete();
      beat_index[p] = 0;
      sender_on[p] = 1;
    end
    ctrl_value = {ctrl_value[31:8], 4'hf, ctrl_value[3:0]};
    write_id = ahb_issue(1, ADDR_CTRL, ctrl_value);
    read_id = ahb_issue(0, ADDR_ID, 0);
    ahb_wait(write_id);
    for (int p = 0; p < PLANES; p++) begin
      flight[p].delete();
      deficit[p] = DEPTH - held[p];
      if (held[p] > 0)
        void'(send_cell(p, p, fab_cycle + 1, 0));
    end
    ahb_wait(read_id);
    if (ahb_result[read_id] !== ID_VALUE)
      fail($sformatf("%s: ID read back to back with CTRL gave 0x%08h", what, ahb_result[read_id]));
  endtask

  // Discarded junk must leave no trace
  task automatic register_discard_check(string what);
    check_counters({what, " after discarded beats"});
  endtask

  // Assert fab_rst_n, and core_rst_n with it when both is set
  task automatic pulse_fab_reset(real length, bit both, bit align);
    longint start_edges;
    int write_id;
    realtime start_time;
    real period;

    // place the release 20 ps after a falling clk_fab edge
    if (align) begin
      period = 2 * fab_half;
      @(negedge clk_fab);
      #(0.020 + $ceil(length / period) * period - length);
    end
    begin_core_reset();
    ahb_abort();
    fab_in_reset = 1;
    fab_reset_cycles = 0;
    if (both) begin
      both_reset_time = $realtime;
      both_reset_active = 1;
      core_rst_n = 0;
    end
    fab_rst_n = 0;
    start_time = $realtime;
    start_edges = core_edges;
    egress_cancel = both;
    fork
      begin
        while (core_edges < start_edges + CORE_RESET_EDGES + 1 && !both)
          #(0.1);
        if (!fab_rst_n)
          egress_must_idle = 1;
      end
    join_none

    // a write during reset is ignored
    wait_fab(5);
    write_id = ahb_issue(1, ADDR_IRQ_ENABLE, 32'ha);
    ahb_wait(write_id);
    #(start_time + length - $realtime);
    if (!both && core_edges - start_edges < CORE_RESET_EDGES + 1)
      fail($sformatf("fab_rst_n alone held %0.1f ns saw only %0d clk_core edges", length, core_edges - start_edges));
    egress_must_idle = 0;
    both_reset_active = 0;
    fab_rst_n = 1;
    core_rst_n = 1;
    fab_reset_released();
  endtask

  // Expect the reset state of the clk_fab domain once fab_rst_n has risen
  task automatic fab_reset_released();
    fab_in_reset = 0;
    irq_bits = 0;
    for (int i = 0; i < 4; i++)
      irq_settle[i] = fab_cycle + FAB_RESET_EDGES + 1;
    irq_enable = 4'b0001;
    irq_enable_settle = fab_cycle + 3;
    ctrl_value = 32'h0000_00f0;
    for (int p = 0; p < PLANES; p++) begin
      held[p] = 0;
      deficit[p] = DEPTH;
      flight[p].delete();
      plane_enabled[p] = 1;
      topup_watch[p] = 1;
      topup_count[p] = 0;
      credit_grace[p] = 0;
      sender_on[p] = 1;
    end
    core_up = 1;
    ahb_first_wait_free = fab_cycle + 6;
    end_core_reset();
  endtask

  // Bring the block out of reset at the start of every run, with both resets
  // or with fab_rst_n alone, held for exactly the minimum length. The release
  // falls 20 ps after a falling clk_fab edge.
  task automatic power_on(bit fab_alone);
    realtime release_time;
    longint start_edges;
    ahb_first_wait_free = 0;
    release_time = (unit_ps / 3) / 1000.0 + fab_half + 0.020;
    while (release_time < RESET_NS + 0.3)
      release_time += 2 * fab_half;
    #(release_time - RESET_NS);
    fab_rst_n = 0;
    core_rst_n = fab_alone;
    fab_in_reset = 1;
    both_reset_time = $realtime;

    // A random start may hold a beat on egress: refuse it, and require it
    // gone once the core has taken the reset.
    if (fab_alone) begin
      ready_mode = 3;
      egress_relaxed = 1;
      start_edges = core_edges;
      fork
        begin
          while (core_edges < start_edges + CORE_RESET_EDGES + 1)
            #(0.1);
          if (!fab_rst_n)
            egress_must_idle = 1;
        end
      join_none
    end
    #(1.0);
    running = 1;
    both_reset_active = !fab_alone;
    #(release_time - $realtime);
    if (fab_alone && core_edges - start_edges < CORE_RESET_EDGES + 1)
      fail($sformatf("fab_rst_n at power-on saw only %0d clk_core edges", core_edges - start_edges));
    egress_must_idle = 0;
    both_reset_active = 0;
    fab_rst_n = 1;
    core_rst_n = 1;
    fab_in_reset = 0;
    ready_mode = 0;
    egress_relaxed = 0;
    for (int p = 0; p < PLANES; p++) begin
      held[p] = 0;
      deficit[p] = DEPTH;
      topup_watch[p] = 1;
      topup_count[p] = 0;
    end
    core_up = 1;
    phase_watch = 1;
    ahb_first_wait_free = fab_cycle + 4;
    wait_fab(2);
    wait_core_ready("power-on");
    wait_quiet(400, "power-on credits");
    note($sformatf("out of reset, every plane holds %0d credits", DEPTH));
  endtask

  // Tests

  // Sustained spray over all contexts and planes at full rate
  task automatic test_workload();
    real percent;
    longint sent_before [PLANES];
    longint sent_after [PLANES];
    longint window_fab;
    longint traffic_start;
    write_irq_enable(4'hf);
    wait_check = 1;
    idle_check = 1;
    packet_max = 5;
    gen_on = 1;
    traffic_start = core_edges;
    note("traffic on 32 contexts and 4 planes at full rate");
    wait_core(1500);
    throughput_cycles = 0;
    throughput_halves = 0;
    for (int p = 0; p < PLANES; p++)
      sent_before[p] = beats_sent[p];
    window_fab = fab_cycle;
    throughput_on = 1;
    note("measuring over 4500 core cycles");
    for (int i = 0; i < 3; i++) begin
      wait_core(1500);
      check_counter_bounds(ADDR_CELLS_SENT, "CELLS_SENT");
      check_counter_bounds(ADDR_CELLS_ACCEPTED, "CELLS_ACCEPTED");
      check_context_shape(random_range(0, CONTEXTS - 1));
      note($sformatf("%0d beats received, %0d pairs and %0d lone cells so far", beats_received,
                     pair_dispatches, lone_dispatches));
    end
    throughput_on = 0;
    for (int p = 0; p < PLANES; p++)
      sent_after[p] = beats_sent[p];
    window_fab = fab_cycle - window_fab;
    percent = 100.0 * throughput_halves / (2.0 * throughput_cycles);
    note($sformatf("window: %0d idle cycles, %0d lone dispatches, plane beats per clk_fab cycle %0.2f %0.2f %0.2f %0.2f",
                   throughput_idle, throughput_lone, real'(sent_after[0] - sent_before[0]) / window_fab,
                   real'(sent_after[1] - sent_before[1]) / window_fab, real'(sent_after[2] - sent_before[2]) / window_fab,
                   real'(sent_after[3] - sent_before[3]) / window_fab));
    note($sformatf("senders waited for a credit in %0d, %0d, %0d and %0d of %0d clk_fab cycles", credit_stalls[0],
                   credit_stalls[1], credit_stalls[2], credit_stalls[3], fab_cycle));
    note($sformatf("egress carried %0d half-beats in %0d core cycles", throughput_halves, throughput_cycles));
    note($sformatf("worst wait of a ready cell %0d core cycles (limit %0d)", worst_wait, WAIT_LIMIT));
    $display("FIGURE egress_throughput_startup_pct %0.2f", percent);
    measure_sustained(traffic_start);
    gen_on = 0;
    note("draining");
    check_quiet("workload end", CONTEXTS);
  endtask

  // Sustained egress rate over several traffic seeds
  localparam int SUSTAIN_SEEDS = 20;
  localparam int SUSTAIN_FILL = 14;
  localparam int SUSTAIN_GAP = 1024;
  localparam int SUSTAIN_WINDOW = 4500;
  localparam int FILL_LIMIT = 20000;

  // Count up to limit the cells of a context sent whole, in order, that have not left
  function automatic int cells_in_order(int ctx, int limit);
    cell_t entry;
    int count;
    count = 0;
    while (count < limit) begin
      entry = model.get(ctx, model.egress_next[ctx] + count);
      if (!entry.complete || entry.sent)
        break;
      count++;
    end
    return count;
  endfunction

  function automatic bit buffer_filled(int least);
    for (int c = 0; c < CONTEXTS; c++)
      if (cells_in_order(c, least) < least)
        return 0;
    return 1;
  endfunction

  // Each seed fills the buffer from empty, the first from power-on with the
  // run's own seed. Plusargs change the seed count, fill, gap and window.
  task automatic measure_sustained(longint traffic_start);
    int first_seed;
    int seeds;
    int fill;
    int gap;
    int window;
    longint filled;
    real percent;
    real worst;
    if (!$value$plusargs("seed=%d", first_seed))
      first_seed = 1;
    if (!$value$plusargs("sustain_seeds=%d", seeds))
      seeds = SUSTAIN_SEEDS;
    if (!$value$plusargs("sustain_fill=%d", fill))
      fill = SUSTAIN_FILL;
    if (!$value$plusargs("sustain_gap=%d", gap))
      gap = SUSTAIN_GAP;
    if (!$value$plusargs("sustain_window=%d", window))
      window = SUSTAIN_WINDOW;
    if (seeds < 1 || window < 1) begin
      fail($sformatf("sustained rate needs a seed and a window, got %0d and %0d", seeds, window));
      return;
    end
    note($sformatf("sustained rate at traffic seeds %0d to %0d: fill to %0d cells a context, %0d cycles to settle, %0d to measure",
                   first_seed, first_seed + seeds - 1, fill, gap, window));
    worst = 100.0;
    for (int k = 0; k < seeds; k++) begin
      // Drain, reseed and restart the traffic
      // The bench has one random state under Verilator, so this reseed also
      // reaches the generator and the senders.
      if (k > 0) begin
        wait_quiet(6000, $sformatf("drain before seed %0d", first_seed + k));
        void'($urandom(first_seed + k));
        gen_on = 1;
        traffic_start = core_edges;
      end

      // Wait for the fill
      while (!buffer_filled(fill)) begin
        if (core_edges - traffic_start > FILL_LIMIT) begin
          fail($sformatf("seed %0d: buffer not filled after %0d core cycles", first_seed + k, FILL_LIMIT));
          return;
        end
        wait_core(1);
      end
      filled = core_edges - traffic_start;
      wait_core(gap);

      // Measure the window
      throughput_cycles = 0;
      throughput_halves = 0;
      throughput_idle = 0;
      throughput_lone = 0;
      throughput_on = 1;
      wait_core(window);
      throughput_on = 0;
      percent = 100.0 * throughput_halves / (2.0 * throughput_cycles);
      note($sformatf("sustained seed %0d: %0.2f%% (filled by core cycle %0d of its traffic, %0d half-beats in %0d core cycles, %0d lone dispatches, %0d idle cycles)",
                     first_seed + k, percent, filled, throughput_halves, throughput_cycles, throughput_lone,
                     throughput_idle));
      if (percent < worst)
        worst = percent;
    end
    $display("FIGURE egress_throughput_pct %0.2f", worst);
  endtask

  // Uncontended cells, one at a time, and pairs completing close together
  task automatic test_latency();
    int worst;
    int ctx;
    int gap;
    cell_req_t first;
    cell_req_t second;
    int covered [3];
    write_irq_enable(4'hf);
    wait_check = 1;
    idle_check = 1;
    pair_rule_check = 1;
    covered = '{0, 0, 0};

    // lone cells over every plane and bank
    note("lone cells on every plane and bank");
    for (int i = 0; i < 48; i++) begin
      ctx = (i * 7) % CONTEXTS;
      void'(send_cell(i % PLANES, ctx, fab_cycle + 1, 1));
      wait_quiet(300, "lone cell");
    end

    // slots reused after their cell leaves
    note("one context through 20 cells, reusing slots");
    for (int i = 0; i < 20; i++) begin
      void'(send_cell(i % PLANES, 3, fab_cycle + 1, 1));
      wait_quiet(300, "slot reuse");
    end

    // two cells of one context completing 0, 1 or 2 core cycles apart
    note("pairs completing close together");
    for (int t = 0; t < 12; t++) begin
      ctx = 8 + t;
      gap = (t < 4) ? 0 : 1;
      first = send_cell(t % PLANES, ctx, fab_cycle + 2 + t % 4, 1);
      second = send_cell((t + 1) % PLANES, ctx, fab_cycle + 2 + t % 4 + gap, 1);
      wait_quiet(300, "pair");
      foreach (latency_log[i])
        if (latency_log[i].ctx == ctx && latency_log[i].seq == second.seq)
          foreach (latency_log[j])
            if (latency_log[j].ctx == ctx && latency_log[j].seq == first.seq) begin
              if (latency_log[i].pop - latency_log[j].pop <= 2 && latency_log[i].pop >= latency_log[j].pop)
                covered[latency_log[i].pop - latency_log[j].pop]++;
            end
    end
    note($sformatf("pairs completing 0, 1 and 2 cycles apart: %0d, %0d, %0d", covered[0], covered[1], covered[2]));
    if (covered[0] == 0 || covered[1] == 0)
      fail("bench: pairs one core cycle apart were not produced");

    // a second cell one core cycle behind, on every context and plane
    // The lone cell's hold is decided per context and per plane of the
    // second cell. A pair sent one clk_fab cycle apart pops one or two core
    // cycles apart, so each is sent again until one pops one cycle apart.
    note("pairs one core cycle apart on every context and plane");
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        gap = 0;
        for (int attempt = 0; attempt < 8 && gap != 1; attempt++) begin
          first = send_cell((plane + 1) % PLANES, c, fab_cycle + 2 + attempt % 4, 1);
          second = send_cell(plane, c, fab_cycle + 3 + attempt % 4, 1);
          wait_quiet(300, "pair sweep");
          foreach (latency_log[i])
            if (latency_log[i].ctx == c && latency_log[i].seq == second.seq)
              foreach (latency_log[j])
                if (latency_log[j].ctx == c && latency_log[j].seq == first.seq)
                  gap = latency_log[i].pop - latency_log[j].pop;
        end
        if (gap != 1)
          fail($sformatf("bench: no pair one core cycle apart on ctx %0d with the second on plane %0d", c, plane));
      end
    end

    // a pair, then two cells completing on the next two core edges
    // The third cell is ready alone in the cycle after the pair's grant,
    // while the fourth has just been written. The hold then looks three
    // slots past the issue pointer of the grant's cycle, and the third and
    // fourth cells must leave as a pair. Each try is sent again until the
    // pops fall on those edges.
    note("a pair, then a pair one core cycle apart right behind it");
    for (int c = 1; c < CONTEXTS; c += 4) begin
      cell_req_t quad [4];
      longint pops [4];
      bit pairs [4];
      bit found;
      int plane;
      found = 0;
      plane = (c / 4) % PLANES;
      for (int attempt = 0; attempt < 16 && !found; attempt++) begin
        quad[0] = send_cell(plane, c, fab_cycle + 2 + attempt % 4, 1);
        quad[1] = send_cell((plane + 1) % PLANES, c, fab_cycle + 2 + attempt % 4, 1);
        quad[2] = send_cell((plane + 2) % PLANES, c, fab_cycle + 3 + attempt % 4, 1);
        quad[3] = send_cell((plane + 3) % PLANES, c, fab_cycle + 4 + attempt % 4, 1);
        wait_quiet(300, "pair behind a pair");
        for (int k = 0; k < 4; k++) begin
          pops[k] = -1;
          pairs[k] = 0;
          foreach (latency_log[i])
            if (latency_log[i].ctx == c && latency_log[i].seq == quad[k].seq) begin
              pops[k] = latency_log[i].pop;
              pairs[k] = latency_log[i].pair;
            end
        end
        found = pops[1] - pops[0] >= 0 && pops[1] - pops[0] <= 1 && pops[2] == pops[1] + 1 && pops[3] == pops[1] + 2
                && pairs[0] && pairs[1];
        if (found && !(pairs[2] && pairs[3]))
          fail($sformatf("ctx %0d seq %0d left alone right behind a pair, though seq %0d completed a cycle later",
                         c, quad[2].seq, quad[3].seq));
      end
      if (!found)
        fail($sformatf("bench: no pair right behind a pair on ctx %0d", c));
    end

    // measure only cells that met an idle egress
    worst = 0;
    foreach (latency_log[i]) begin
      if (!latency_log[i].measured)
        continue;
      if (latency_log[i].latency > worst)
        worst = latency_log[i].latency;
      if (latency_log[i].latency > LATENCY_LIMIT)
        fail($sformatf("ctx %0d seq %0d first beat %0d core cycles after its pop", latency_log[i].ctx,
                       latency_log[i].seq, latency_log[i].latency));
    end
    note($sformatf("%0d cells measured", latency_log.size()));
    note($sformatf("shortest credit loop %0d clk_fab cycles, sender turnaround included", shortest_loop));
    $display("FIGURE first_beat_latency_cycles %0d", worst);

    // the same slot of two contexts at once shares a bank
    pair_rule_check = 0;
    note("same slot in two contexts at once");
    while ((next_seq[24] - next_seq[25]) % WINDOW != 0) begin
      void'(send_cell(0, 24, 0, 0));
      wait_quiet(300, "same slot setup");
    end
    for (int t = 0; t < 4; t++) begin
      void'(send_cell(t % PLANES, 24, fab_cycle + 2, 0));
      void'(send_cell((t + 2) % PLANES, 25, fab_cycle + 2, 0));
      wait_quiet(300, "same slot");
    end
    check_quiet("latency end", CONTEXTS);
  endtask

  // Request a rate, poll STATUS behind the write, and read a counter while
  // the switch is under way
  task automatic switch_with_read(bit reduced, output bit saw_busy);
    int ids [4];
    int low;
    bit busy;
    ctrl_value = {ctrl_value[31:1], reduced};
    ids[0] = ahb_issue(1, ADDR_CTRL, ctrl_value);
    ids[1] = ahb_issue(0, ADDR_STATUS, 0);
    ids[2] = ahb_issue(0, ADDR_STATUS, 0);
    low = model.cells_sent;
    ids[3] = ahb_issue(0, ADDR_CELLS_SENT, 0);
    ahb_wait(ids[3]);
    saw_busy = ahb_result[ids[1]][1] || ahb_result[ids[2]][1];
    if (ahb_result[ids[3]] > (model.cells_accepted & 65535) || ahb_result[ids[3]] < (low & 65535))
      fail($sformatf("CELLS_SENT read during a switch gave %0d, expected %0d to %0d", ahb_result[ids[3]],
                     low, model.cells_accepted));
    wait_rate(reduced, reduced ? "to reduced" : "to full", busy);
    saw_busy |= busy;
  endtask

  // Request a rate, take the request back after a gap, and require cycles at
  // that rate: a switch once taken always completes
  task automatic reverse_during_switch(bit reduced, int gap);
    int id;
    int phases_before;
    bit saw_busy;
    if (ctrl_value[0] == reduced) begin
      write_ctrl({ctrl_value[31:1], !reduced});
      wait_rate(!reduced, "before a reversed request", saw_busy);
    end
    phases_before = reduced ? phases_lo : phases_hi;
    id = ahb_issue(1, ADDR_CTRL, {ctrl_value[31:1], reduced});
    ahb_wait(id);
    wait_fab(gap);
    write_ctrl({ctrl_value[31:1], !reduced});
    wait_rate(!reduced, "after a reversed request", saw_busy);
    if ((reduced ? phases_lo : phases_hi) == phases_before)
      fail($sformatf("a request for rate %0d taken back %0d clk_fab cycles later gave no cycles at that rate",
                     reduced, gap));
  endtask

  // Switch clk_core both ways under traffic
  task automatic test_rate_switch();
    bit saw_busy;
    int id;
    int lo_before;
    int hi_before;
    write_irq_enable(4'hf);
    wait_check = 1;
    idle_check = 1;
    for (int p = 0; p < PLANES; p++)
      send_percent[p] = 60;
    gen_on = 1;
    wait_core(400);

    note("full to reduced");
    switch_with_read(1, saw_busy);
    if (!saw_busy)
      fail("STATUS.SWITCH_BUSY never seen during a switch to reduced rate");
    wait_core(300);

    note("reduced to full");
    switch_with_read(0, saw_busy);
    if (!saw_busy)
      fail("STATUS.SWITCH_BUSY never seen during a switch to full rate");
    wait_core(300);

    note("full to reduced and straight back");
    lo_before = phases_lo;
    id = ahb_issue(1, ADDR_CTRL, 32'h0000_00f1);
    ahb_wait(id);
    write_ctrl(32'h0000_00f0);
    wait_rate(0, "back to full", saw_busy);
    if (phases_lo == lo_before)
      fail("a request reversed during a switch gave no reduced-rate cycles");
    wait_core(300);

    note("reduced, then full and straight back");
    write_ctrl(32'h0000_00f1);
    wait_rate(1, "to reduced", saw_busy);
    wait_core(200);
    hi_before = phases_hi;
    id = ahb_issue(1, ADDR_CTRL, 32'h0000_00f0);
    ahb_wait(id);
    write_ctrl(32'h0000_00f1);
    wait_rate(1, "back to reduced", saw_busy);
    if (phases_hi == hi_before)
      fail("a request reversed during a switch gave no full-rate cycles");
    wait_core(300);

    note("requests reversed 0 to 15 clk_fab cycles into a switch, both ways");
    for (int gap = 0; gap < 16; gap++) begin
      reverse_during_switch(1, gap);
      reverse_during_switch(0, gap);
    end

    note("core reset while a switch to full rate is under way");
    id = ahb_issue(1, ADDR_CTRL, 32'h0000_00f0);
    ctrl_value = 32'h0000_00f0;
    ahb_wait(id);
    wait_fab(2);
    pulse_core_reset(RESET_NS, 0);
    restart_after_core_reset("reset during a switch");
    wait_rate(0, "to full after a core reset", saw_busy);
    gen_on = 1;
    wait_core(300);

    note("full to reduced and back under traffic");
    write_ctrl(32'h0000_00f1);
    wait_rate(1, "to reduced", saw_busy);
    wait_core(200);
    write_ctrl(32'h0000_00f0);
    wait_rate(0, "to full", saw_busy);
    wait_core(200);
    note($sformatf("egress_clk phases: %0d at full rate, %0d at reduced rate, %0d others", phases_hi,
                   phases_lo, phases_other));
    gen_on = 0;
    check_quiet("rate end", 8);
  endtask

  // pll_lo drift

  // rate_drift stretches the pll_lo period by one part in DRIFT_PARTS and
  // switches until the phases of the switches in each direction leave no gap
  // wider than DRIFT_GAP_PS.
  localparam int DRIFT_PARTS = 30000;
  localparam int DRIFT_GAP_PS = 10;
  localparam int DRIFT_ROUNDS = 240;

  realtime lo_rise = 0.0;
  int drift_phases [2][$];
  realtime hi_edge_at = -1.0;
  realtime lo_edge_at = -1.0;
  realtime fab_edge_at = -1.0;
  int lo_meets_hi = 0;
  int lo_meets_fab = 0;

  always @(posedge pll_lo)
    lo_rise = $realtime;

  // Count pll_lo edges in the same time step as a pll_hi or clk_fab edge
  always @(pll_hi) begin
    hi_edge_at = $realtime;
    if (lo_drift_on && lo_edge_at == $realtime)
      lo_meets_hi++;
  end

  always @(clk_fab) begin
    fab_edge_at = $realtime;
    if (lo_drift_on && lo_edge_at == $realtime)
      lo_meets_fab++;
  end

  always @(pll_lo) begin
    lo_edge_at = $realtime;
    if (lo_drift_on && hi_edge_at == $realtime)
      lo_meets_hi++;
    if (lo_drift_on && fab_edge_at == $realtime)
      lo_meets_fab++;
  end

  // Phase of the last pll_lo rising edge after the last pll_hi edge, in ps.
  // clk_fab is locked to pll_hi, so this phase fixes how all three clocks
  // stand, and it repeats every half pll_hi period of drift.
  function automatic int lo_relation();
    longint rise_ps;
    longint half_ps;
    rise_ps = longint'(lo_rise * 1000.0);
    half_ps = longint'(hi_half * 1000.0);
    return int'(rise_ps % half_ps);
  endfunction

  // Widest phase gap between the switches of one direction
  function automatic int drift_gap(int way);
    int phases [$];
    int half_ps;
    int widest;
    half_ps = int'(hi_half * 1000.0);
    if (drift_phases[way].size() == 0)
      return half_ps;
    phases = drift_phases[way];
    phases.sort();
    widest = phases[0] + half_ps - phases[phases.size() - 1];
    for (int i = 1; i < phases.size(); i++)
      if (phases[i] - phases[i - 1] > widest)
        widest = phases[i] - phases[i - 1];
    return widest;
  endfunction

  // Switch clk_core both ways under traffic while pll_lo drifts
  task automatic test_rate_drift();
    bit saw_busy;
    int half_ps;
    int relation;
    int rounds;
    int switches;
    longint beats_before;
    realtime start;
    real swept_ps;
    half_ps = int'(hi_half * 1000.0);
    drift_phases[0].delete();
    drift_phases[1].delete();
    switches = 0;
    beats_before = beats_received;

    // Stretch the pll_lo period
    lo_half = lo_half * (1.0 + 1.0 / DRIFT_PARTS);
    lo_drift_on = 1;
    start = $realtime;
    shortest_phase = 1.0e6;
    note($sformatf("pll_lo period %0.5f ns, drifting %0.1f ps a microsecond against pll_hi", 2 * lo_half,
                   1.0e6 / DRIFT_PARTS));

    write_irq_enable(4'hf);
    idle_check = 1;
    for (int p = 0; p < PLANES; p++)
      send_percent[p] = 80;
    gen_on = 1;
    wait_core(200);

    // Switch both ways until the phases have swept half a pll_hi period
    rounds = 0;
    swept_ps = 0.0;
    while (rounds < DRIFT_ROUNDS && (swept_ps < half_ps || drift_gap(0) > DRIFT_GAP_PS ||
                                     drift_gap(1) > DRIFT_GAP_PS)) begin
      if (rounds % 2) begin
        ready_mode = 1;
        ready_percent = random_range(30, 80);
      end else begin
        ready_mode = 0;
      end
      for (int way = 1; way >= 0; way--) begin
        relation = lo_relation();
        drift_phases[way].push_back(relation);
        if (trace)
          note($sformatf("switch to %s at phase %0d ps", way ? "reduced" : "full", relation));
        switch_with_read(way, saw_busy);
        if (!saw_busy)
          fail($sformatf("STATUS.SWITCH_BUSY never seen during a switch to %s rate", way ? "reduced" : "full"));
        switches++;
        wait_core(random_range(16, 48));
      end

      // Take requests back at times set by the seed
      if (rounds % 8 == 7) begin
        reverse_during_switch(0, random_range(0, 15));
        reverse_during_switch(1, random_range(0, 15));
        switches += 4;
      end
      rounds++;
      swept_ps = ($realtime - start) * 1000.0 / DRIFT_PARTS;
      if (rounds % 16 == 0)
        note($sformatf("%0d switches, phase swept %0.0f ps, widest gap %0d ps to reduced and %0d ps to full",
                       switches, swept_ps, drift_gap(1), drift_gap(0)));
    end
    ready_mode = 0;

    // Report the phases met
    note($sformatf("%0d switches in %0d rounds over %0.0f ps of phase, widest gap %0d ps to reduced and %0d ps to full",
                   switches, rounds, swept_ps, drift_gap(1), drift_gap(0)));
    if (drift_gap(0) > DRIFT_GAP_PS || drift_gap(1) > DRIFT_GAP_PS)
      fail($sformatf("bench: switches left a phase gap of %0d ps to reduced and %0d ps to full, over %0d ps",
                     drift_gap(1), drift_gap(0), DRIFT_GAP_PS));
    note($sformatf("pll_lo edges in the same time step as a pll_hi edge: %0d, as a clk_fab edge: %0d", lo_meets_hi,
                   lo_meets_fab));
    if (lo_meets_hi == 0 || lo_meets_fab == 0)
      fail("bench: the drift brought no pll_lo edge onto a pll_hi or clk_fab edge");
    note($sformatf("%0d beats received, egress_clk phases: %0d at full rate, %0d at reduced rate, %0d others, shortest %0.3f ns",
                   beats_received - beats_before, phases_hi, phases_lo, phases_other, shortest_phase));
    $display("FIGURE rate_drift_switches %0d", switches);
    $display("FIGURE rate_drift_phase_gap_ps %0d", drift_gap(0) > drift_gap(1) ? drift_gap(0) : drift_gap(1));
    $display("FIGURE egress_clk_shortest_phase_ps %0.0f", shortest_phase * 1000.0);
    gen_on = 0;
    check_quiet("rate_drift end", CONTEXTS);
  endtask

  // Core reset alone at every FIFO fill level
  task automatic test_core_reset();
    int bank;
    int level [PLANES];
    bit reached;
    longint start;
    int accepted;
    int id;
    wait_check = 0;
    idle_check = 1;
    for (int fill = 0; fill <= DEPTH; fill++) begin
      // traffic, then a flood on one bank so the FIFOs back up
      gen_on = 1;
      wait_core(300);
      gen_on = 0;
      bank = fill % 8;
      for (int p = 0; p < PLANES; p++)
        level[p] = (fill + 2 * p) % (DEPTH + 1);
      for (int c = 0; c < CONTEXTS; c++)
        for (int s = 0; s < WINDOW; s++) begin
          int seq;
          int free_slots;
          seq = (next_seq[c] + s) & 255;
          free_slots = WINDOW - unreleased[c];
          if (s < free_slots && seq % 8 == bank) begin
            cell_req_t entry;
            entry = make_cell(c, seq);
            entry.expect_outcome = CHECK_ACCEPT;
            plane_queue[(c + s) % PLANES].push_back(entry);
          end
        end
      for (int p = 0; p < PLANES; p++)
        hold_target[p] = level[p];

      // wait until every plane sits at its level, then reset
      start = fab_cycle;
      reached = 0;
      while (!reached && fab_cycle - start < 400) begin
        wait_fab(1);
        reached = 1;
        for (int p = 0; p < PLANES; p++)
          if (DEPTH - held[p] != level[p])
            reached = 0;
      end
      note($sformatf("core reset with %0d, %0d, %0d, %0d beats outstanding on planes 0 to 3",
                     DEPTH - held[0], DEPTH - held[1], DEPTH - held[2], DEPTH - held[3]));
      accepted = model.cells_accepted;
      id = ahb_issue(0, ADDR_CELLS_ACCEPTED, 0);
      fork
        begin
          wait_fab(6);
          expect_read(ADDR_CELLS_SENT, 0, "counter read during core reset");
        end
      join_none
      pulse_core_reset(RESET_NS, 1);

      // a read that met the reset gives 0 or a value within bounds
      expect_read(ADDR_DROP_WINDOW, 0, "first read after core reset");
      ahb_wait(id);
      if (ahb_result[id] > (accepted & 65535))
        fail($sformatf("CELLS_ACCEPTED read across a core reset gave %0d, at most %0d", ahb_result[id], accepted));
      queue_junk();
      restart_after_core_reset($sformatf("fill %0d", fill));
      wait_fab(60);
      if (!credits_home() && senders_idle())
        wait_quiet(400, "credits after core reset");
    end
    gen_on = 1;
    wait_core(400);
    gen_on = 0;
    check_quiet("core reset end", CONTEXTS);
  endtask

  // Fabric reset alone, and both resets together, in mid-traffic
  task automatic test_fab_reset();
    bit saw_busy;
    int id;
    logic [31:0] data;
    write_irq_enable(4'hf);
    idle_check = 1;
    write_ctrl(32'h0000_00f1);
    wait_rate(1, "to reduced before fab reset", saw_busy);
    gen_on = 1;
    wait_core(400);

    // fab reset alone at minimum length
    note("fab_rst_n alone for 16 ns in mid-traffic");
    pulse_fab_reset(RESET_NS, 0, 1);
    wait_fab(3);
    id = ahb_issue(1, ADDR_IRQ_ENABLE, 32'h7);
    ahb_wait(id);
    for (int p = 0; p < PLANES; p++)
      void'(send_cell(p, 4 * p, 0, 0));
    expect_read(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written in the first cycle allowed after fab_rst_n");
    wait_core_ready("after fab_rst_n");
    expect_read(ADDR_CTRL, 32'h0000_00f0, "CTRL after fab_rst_n");
    check_irq_status("after fab_rst_n");
    wait_rate(0, "full rate after fab_rst_n", saw_busy);
    wait_quiet(400, "first cells after fab_rst_n");
    gen_on = 1;
    wait_core(400);
    check_quiet("after fab reset", 8);

    // both resets from reduced rate
    for (int i = 0; i < 3; i++) begin
      write_ctrl(32'h0000_00f1);
      wait_rate(1, "to reduced before both resets", saw_busy);
      gen_on = 1;
      wait_core(random_range(200, 500));
      #(random_range(0, 1100) / 1000.0);
      note("both resets together for 16 ns");
      pulse_fab_reset(RESET_NS, 1, 0);
      wait_core_ready("after both resets");
      check_clock_rate(0, "after both resets");
      check_irq_status("after both resets");
      gen_on = 1;
      wait_core(300);
      check_quiet("after both resets", 8);
    end
  endtask

  // Minimum-length resets swept across one credit loop
  task automatic test_reset_sweep();
    real offset;
    string kind;
    idle_check = 1;
    for (int type_index = 0; type_index < 3; type_index++) begin
      kind = type_index == 0 ? "core" : type_index == 1 ? "fab" : "both";
      for (int step = 0; step < 11; step++) begin
        offset = step * 1.05 + 0.013;
        note($sformatf("%s reset %0.2f ns after a cell starts", kind, offset));
        void'(send_cell(step % PLANES, step, fab_cycle + 1, 0));
        void'(send_cell((step + 1) % PLANES, step, fab_cycle + 2, 0));
        wait_fab(1);
        #(offset);
        if (type_index == 0) begin
          pulse_core_reset(RESET_NS, 0);
          restart_after_core_reset($sformatf("%s step %0d", kind, step));
        end else begin
          pulse_fab_reset(RESET_NS, type_index == 2, 0);
          wait_core_ready("after reset");
          for (int p = 0; p < PLANES; p++)
            void'(send_cell(p, 4 * p + 1, 0, 0));
        end
        wait_quiet(500, "after reset");
        check_counters($sformatf("%s step %0d", kind, step));
        for (int p = 0; p < PLANES; p++)
          for (int i = 0; i < 3; i++)
            void'(send_cell(p, random_range(0, CONTEXTS - 1), 0, 0));
        wait_quiet(500, "traffic after reset");
      end
    end
    check_quiet("sweep end", 8);
  endtask

  // Queue a cell with a chosen outcome on a plane
  function automatic cell_req_t error_cell(int plane, int ctx, int seq, int outcome, longint start);
    cell_req_t entry;
    entry = make_cell(ctx, seq);
    entry.expect_outcome = outcome;
    entry.start_cycle = start;
    entry.burst = 1;
    plane_queue[plane].push_back(entry);
    return entry;
  endfunction

  task automatic settle_irq();
    wait_fab(IRQ_EVENT_CYCLES + 2);
  endtask

  // Predict the core edges between two coming clk_fab edges from the same
  // pair twelve cycles back. Both rates repeat within twelve clk_fab cycles
  // (four at full rate, six at reduced rate), while no switch is under way.
  function automatic longint core_edges_between(longint from, longint to);
    return fab_edge_core[(to - 12) % 16] - fab_edge_core[(from - 12) % 16];
  endfunction

  // Find a send cycle and a gap in clk_fab cycles whose first beats pop the
  // given number of core cycles apart
  function automatic bit pick_split_start(int apart, int first_try, output longint start, output int gap);
    for (int n = first_try; n <= 7; n++)
      for (gap = 1; gap <= 3; gap++)
        if (core_edges_between(fab_cycle + n + 2, fab_cycle + n + 2 + gap) == apart) begin
          start = fab_cycle + n;
          return 1;
        end
    return 0;
  endfunction

  // Read the accept and drop counters
  task automatic read_drop_counters(output int counts [3]);
    logic [31:0] data;
    ahb_read(ADDR_CELLS_ACCEPTED, data);
    counts[0] = data[15:0];
    ahb_read(ADDR_DROP_WINDOW, data);
    counts[1] = data[15:0];
    ahb_read(ADDR_DROP_DUPLICATE, data);
    counts[2] = data[15:0];
  endtask

  // Window errors on lower planes and the head cell of the same slot on a
  // higher plane, all first beats popped in one core cycle. A cell that
  // fails its window check must not claim the slot, so the head cell is
  // stored and its context moves on. A duplicate plane, when given, sends a
  // second copy of the head cell above the good plane.
  task automatic window_beside_good(int ctx, bit [3:0] window_planes, int good_plane, int duplicate_plane);
    int far [3] = '{16, -16, 128};
    int head;
    int windows;
    int lowest;
    int planes [$];
    longint start;
    longint wait_start;
    int earlier [3];
    int later [3];
    int expected [3];
    string names [3] = '{"CELLS_ACCEPTED", "DROP_WINDOW", "DROP_DUPLICATE"};

    head = next_seq[ctx];
    read_drop_counters(earlier);
    start = fab_cycle + 3;
    note($sformatf("ctx %0d head %0d: window errors on planes 0x%0h, good cell on plane %0d, duplicate on plane %0d",
                   ctx, head, window_planes, good_plane, duplicate_plane));

    // queue the meeting, window cells first in plane order
    for (int p = 0; p < PLANES; p++)
      first_pop[p] = -1;
    windows = 0;
    lowest = -1;
    for (int p = 0; p < PLANES; p++)
      if (window_planes[p]) begin
        void'(error_cell(p, ctx, head + far[(ctx + windows) % 3], CHECK_WINDOW, start));
        planes.push_back(p);
        if (lowest < 0)
          lowest = p;
        windows++;
      end
    void'(send_cell(good_plane, ctx, start, 0));
    planes.push_back(good_plane);
    if (duplicate_plane >= 0) begin
      void'(error_cell(duplicate_plane, ctx, head, CHECK_DUPLICATE, start));
      planes.push_back(duplicate_plane);
    end

    // wait for the pop edges of the first beats
    wait_start = fab_cycle;
    foreach (planes[i])
      while (first_pop[planes[i]] < 0) begin
        if (fab_cycle - wait_start > 50) begin
          fail($sformatf("bench: no first beat sent on plane %0d", planes[i]));
          return;
        end
        wait_fab(1);
      end

    // the first beats met in one core cycle
    foreach (planes[i])
      if (first_pop[planes[i]] != first_pop[planes[0]])
        fail($sformatf("bench: first beat on plane %0d popped at core edge %0d, on plane %0d at %0d",
                       planes[i], first_pop[planes[i]], planes[0], first_pop[planes[0]]));

    // the next cell follows on the plane of the first window error
    void'(send_cell(lowest, ctx, 0, 0));

    // wait until every beat has left its FIFO
    wait_start = fab_cycle;
    while (!senders_idle() || !credits_home()) begin
      if (fab_cycle - wait_start > 200) begin
        fail("window beside good cell: beats still queued after 200 cycles");
        return;
      end
      wait_fab(1);
    end

    // count one drop for each bad cell and accept both good ones
    read_drop_counters(later);
    expected = '{2, windows, duplicate_plane >= 0 ? 1 : 0};
    for (int i = 2; i >= 0; i--)
      if (((later[i] - earlier[i]) & 65535) != expected[i])
        fail($sformatf("ctx %0d: %s went up by %0d, expected %0d", ctx, names[i],
                       (later[i] - earlier[i]) & 65535, expected[i]));

    // both good cells leave in order
    wait_quiet(400, "window beside good cell");
    check_contexts(ctx, 1, "window beside good cell");
  endtask

  // Window, duplicate and framing errors
  task automatic test_errors();
    int ctx;
    int head;
    int apart;
    int gap;
    longint start;
    cell_req_t entry;
    write_irq_enable(4'hf);
    idle_check = 1;
    wait_check = 1;

    // background traffic first
    gen_on = 1;
    wait_core(300);
    wait_quiet(2000, "background");

    note("window drops");
    ctx = 20;
    head = next_seq[ctx];
    void'(error_cell(0, ctx, head + 16, CHECK_WINDOW, 0));
    void'(error_cell(1, ctx, head + 200, CHECK_WINDOW, 0));
    void'(error_cell(2, ctx, head - 1, CHECK_WINDOW, 0));
    wait_fab(20);
    void'(send_cell(3, ctx, 0, 0));
    void'(send_cell(0, ctx, 0, 0));
    wait_quiet(400, "after window drops");
    settle_irq();
    check_counters("window drops");
    check_irq_status("window drops");

    note("duplicate of a stored cell");
    ctx = 21;
    head = next_seq[ctx];
    void'(error_cell(1, ctx, head + 2, CHECK_ACCEPT, 0));
    wait_fab(20);
    void'(error_cell(2, ctx, head + 2, CHECK_DUPLICATE, 0));
    wait_fab(20);
    next_seq[ctx] = head;
    void'(send_cell(0, ctx, 0, 0));
    void'(send_cell(3, ctx, 0, 0));
    next_seq[ctx] = (head + 3) & 255;
    unreleased[ctx] = 0;
    wait_quiet(400, "after duplicate");

    note("first beats for one slot on two and three planes in one cycle");
    ctx = 22;
    head = next_seq[ctx];
    start = fab_cycle + 3;
    void'(error_cell(1, ctx, head, CHECK_ACCEPT, start));
    void'(error_cell(3, ctx, head, CHECK_DUPLICATE, start));
    void'(error_cell(0, ctx, head + 1, CHECK_ACCEPT, start + 8));
    void'(error_cell(2, ctx, head + 1, CHECK_DUPLICATE, start + 8));
    void'(error_cell(3, ctx, head + 1, CHECK_DUPLICATE, start + 8));
    next_seq[ctx] = (head + 2) & 255;
    wait_quiet(400, "same cycle");

    note("window errors and a good cell on one slot in one cycle");
    window_beside_good(16, 4'b0001, 1, -1);
    window_beside_good(17, 4'b0001, 3, -1);
    window_beside_good(18, 4'b0010, 2, 3);
    window_beside_good(19, 4'b0111, 3, -1);
    window_beside_good(16, 4'b0101, 3, -1);
    window_beside_good(17, 4'b0001, 2, 3);

    // At reduced rate two first beats one clk_fab cycle apart can pop in
    // one core cycle, where the lower plane would win. Pick the send cycles
    // from the clock pattern, so the cells pop 1 or 2 core cycles apart.
    note("first beats for one slot in consecutive cycles");
    for (int t = 0; t < 8; t++) begin
      ctx = 23 + (t % 4);
      head = next_seq[ctx];
      apart = 1 + t / 4;
      if (!pick_split_start(apart, 3 + t % 4, start, gap)) begin
        fail($sformatf("bench: no send cycle found for first beats %0d core cycles apart", apart));
        continue;
      end
      for (int p = 0; p < PLANES; p++)
        first_pop[p] = -1;
      void'(error_cell(3 - t % 2, ctx, head, CHECK_ACCEPT, start));
      void'(error_cell(t % 2, ctx, head, CHECK_DUPLICATE, start + gap));
      next_seq[ctx] = (head + 1) & 255;
      wait_quiet(400, "consecutive cycles");
      if (first_pop[t % 2] - first_pop[3 - t % 2] != apart)
        fail($sformatf("bench: first beats popped at core edges %0d and %0d, meant %0d apart",
                       first_pop[3 - t % 2], first_pop[t % 2], apart));
    end
    settle_irq();
    check_counters("duplicates");
    check_irq_status("duplicates");

    note("early sop cuts a cell, slot reused in the next cycle");
    ctx = 27;
    head = next_seq[ctx];
    start = fab_cycle + 3;
    entry = error_cell(2, ctx, head, CHECK_ACCEPT, start);
    plane_queue[2][plane_queue[2].size() - 1].beats = 2;
    void'(error_cell(2, ctx, head + 1, CHECK_ACCEPT, start));
    void'(error_cell(1, ctx, head, CHECK_ACCEPT, start + 3));
    next_seq[ctx] = (head + 2) & 255;
    wait_quiet(400, "cut cell");

    note("cut after one and three beats, then resent");
    for (int cut = 1; cut <= 3; cut += 2) begin
      ctx = 28;
      head = next_seq[ctx];
      void'(error_cell(0, ctx, head, CHECK_ACCEPT, 0));
      plane_queue[0][plane_queue[0].size() - 1].beats = cut;
      void'(error_cell(0, ctx, head + 1, CHECK_ACCEPT, 0));
      void'(error_cell(3, ctx, head + 2, CHECK_ACCEPT, 0));
      wait_fab(30);
      void'(error_cell(1, ctx, head, CHECK_ACCEPT, 0));
      next_seq[ctx] = (head + 3) & 255;
      wait_quiet(400, "resent cell");
    end

    note("orphan beats");
    ctx = 29;
    entry = make_cell(ctx, 0);
    entry.no_sop = 1;
    entry.beats = 3;
    entry.burst = 1;
    plane_queue[1].push_back(entry);
    void'(send_cell(1, ctx, 0, 0));
    entry = next_cell(ctx);
    entry.beats = 6;
    entry.burst = 1;
    plane_queue[3].push_back(entry);
    void'(send_cell(3, ctx, 0, 0));
    wait_quiet(400, "orphans");
    settle_irq();
    check_counters("framing");
    check_irq_status("framing");

    note("IRQ_STATUS write-one-to-clear and IRQ_ENABLE");
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    wait_fab(4);
    check_irq_status("after clearing WINDOW");
    write_irq_enable(4'h1);
    wait_fab(4);
    write_irq_enable(4'h8);
    wait_fab(4);
    ahb_write(ADDR_IRQ_STATUS, 32'hc);
    wait_fab(4);
    check_irq_status("after clearing all");
    entry = make_cell(29, 7);
    entry.no_sop = 1;
    entry.beats = 1;
    plane_queue[2].push_back(entry);
    wait_quiet(100, "second orphan");
    settle_irq();
    check_irq_status("FRAMING set again");
    write_irq_enable(4'hf);
    ahb_write(ADDR_IRQ_STATUS, 32'hf);

    note("a disabled plane discards a whole cell");
    wait_quiet(200, "before disable");
    write_ctrl({ctrl_value[31:8], 4'hb, ctrl_value[3:0]});
    wait_fab(6);
    entry = make_cell(30, next_seq[30]);
    entry.tracked = 0;
    entry.burst = 1;
    plane_queue[2].push_back(entry);
    wait_fab(30);
    if (held[2] != DEPTH - BEATS)
      fail($sformatf("plane 2 sender holds %0d credits after a discarded cell", held[2]));
    check_counters("after a discarded cell");
    write_ctrl({ctrl_value[31:8], 4'hf, ctrl_value[3:0]});
    wait_fab(30);
    if (held[2] != DEPTH)
      fail($sformatf("plane 2 sender holds %0d credits after re-enable", held[2]));

    note("random errors among shuffled blocks on every context");
    error_percent = 20;
    block_size = 6;
    gen_on = 1;
    wait_core(2000);
    block_size = 1;
    note("every cell cut once before it is sent whole");
    error_kind = 0;
    error_percent = 100;
    wait_core(5000);
    error_percent = 0;
    error_kind = -1;
    gen_on = 0;
    wait_quiet(4000, "after random errors");
    note($sformatf("injected %0d cuts, %0d duplicates, %0d window drops and %0d orphan runs", injected_cuts,
                   injected_duplicates, injected_window, injected_orphans));
    settle_irq();
    check_irq_status("random errors");
    ahb_write(ADDR_IRQ_STATUS, 32'hf);

    note("traffic on every context after the errors");
    gen_on = 1;
    wait_core(800);
    gen_on = 0;
    check_quiet("errors end", CONTEXTS);
  endtask

  // Drop at least 80 cells of each kind in bursts on all four planes, so
  // every drop counter carries past a multiple of 64 into its upper bits
  task automatic test_drop_counts();
    int ctx;
    int head;
    int offset;
    write_irq_enable(4'hf);
    idle_check = 1;

    // start from a quiet buffer and clear IRQ_STATUS
    wait_quiet(2000, "before drops");
    ahb_write(ADDR_IRQ_STATUS, 32'hf);
    wait_fab(4);
    note($sformatf("from CELLS_ACCEPTED %0d, DROP_WINDOW %0d, DROP_DUPLICATE %0d, FRAMING %0d",
                   model.cells_accepted, model.drop_window, model.drop_duplicate, model.framing));

    note("80 whole cells outside their window");
    for (int i = 0; i < 80; i++) begin
      ctx = i % CONTEXTS;
      offset = 16 + (i * 37) % 224;
      void'(error_cell(i % PLANES, ctx, model.head[ctx] + offset, CHECK_WINDOW, 0));
    end
    wait_quiet(1000, "whole window drops");
    settle_irq();
    check_counters("whole window drops");
    check_irq_status("whole window drops");
    ahb_write(ADDR_IRQ_STATUS, 32'hf);
    wait_fab(4);

    // Each one-beat cell is cut by the sop behind it, so it counts both as
    // a window drop and as a framing error
    note("80 one-beat cells outside their window, cut by the next sop");
    for (int i = 0; i < 84; i++) begin
      ctx = (i * 5) % CONTEXTS;
      offset = 16 + (i * 53) % 224;
      void'(error_cell(i % PLANES, ctx, model.head[ctx] + offset, CHECK_WINDOW, 0));
      if (i < 80)
        plane_queue[i % PLANES][plane_queue[i % PLANES].size() - 1].beats = 1;
    end
    wait_quiet(1000, "cut window drops");
    settle_irq();
    check_counters("cut window drops");
    check_irq_status("cut window drops");
    ahb_write(ADDR_IRQ_STATUS, 32'hf);
    wait_fab(4);

    note("80 copies of a stored cell behind a missing head");
    ctx = 9;
    head = next_seq[ctx];
    void'(error_cell(1, ctx, head + 2, CHECK_ACCEPT, 0));
    wait_fab(20);
    for (int i = 0; i < 80; i++)
      void'(error_cell(i % PLANES, ctx, head + 2, CHECK_DUPLICATE, 0));
    wait_fab(20);
    while (!senders_idle())
      wait_fab(10);

    // release the stored cell
    next_seq[ctx] = head;
    void'(send_cell(0, ctx, 0, 0));
    void'(send_cell(3, ctx, 0, 0));
    next_seq[ctx] = (head + 3) & 255;
    unreleased[ctx] = 0;
    wait_quiet(1000, "duplicates");
    settle_irq();
    check_counters("duplicates");
    check_irq_status("duplicates");
    ahb_write(ADDR_IRQ_STATUS, 32'hf);

    note("traffic after the drops");
    gen_on = 1;
    wait_core(300);
    gen_on = 0;
    check_quiet("drop counts end", CONTEXTS);
    note($sformatf("to CELLS_ACCEPTED %0d, DROP_WINDOW %0d, DROP_DUPLICATE %0d, FRAMING %0d",
                   model.cells_accepted, model.drop_window, model.drop_duplicate, model.framing));
  endtask

  // Egress backpressure
  task automatic test_backpressure();
    idle_check = 1;
    gen_on = 1;
    note("random egress_ready");
    ready_mode = 1;
    ready_percent = 50;
    wait_core(1000);
    check_counter_bounds(ADDR_CELLS_SENT, "CELLS_SENT");
    note("long egress_ready low periods");
    ready_mode = 2;
    wait_core(2500);
    check_counter_bounds(ADDR_CELLS_SENT, "CELLS_SENT");
    note("errors and shuffled blocks under random egress_ready");
    ready_mode = 1;
    ready_percent = 60;
    error_percent = 5;
    block_size = 4;
    wait_core(1500);
    error_percent = 0;
    block_size = 1;
    note("egress_ready mostly low");
    ready_mode = 1;
    ready_percent = 10;
    wait_core(800);
    note("egress_ready mostly high");
    ready_percent = 90;
    wait_core(600);
    ready_mode = 0;
    if ($test$plusargs("reduced"))
      measure_reduced_throughput();
    gen_on = 0;
    check_quiet("backpressure end", CONTEXTS);
  endtask

  // Sustained traffic at reduced rate, counted as in the workload run. A
  // ready_duty plusarg below 100 drives egress_ready at random with that duty.
  task automatic measure_reduced_throughput();
    int duty;
    real percent;
    if (!$value$plusargs("ready_duty=%d", duty))
      duty = 100;
    check_clock_rate(1, "throughput at reduced rate");
    note("sustained traffic at reduced rate");
    error_percent = 0;
    block_size = 1;
    ready_mode = 0;
    gen_on = 1;
    wait_core(500);
    if (duty < 100) begin
      note($sformatf("egress_ready at random with a duty of %0d%%", duty));
      ready_mode = 1;
      ready_percent = duty;
    end
    throughput_cycles = 0;
    throughput_halves = 0;
    throughput_idle = 0;
    throughput_lone = 0;
    throughput_on = 1;
    note("measuring over 4500 core cycles");
    wait_core(4500);
    throughput_on = 0;
    ready_mode = 0;
    percent = 100.0 * throughput_halves / (2.0 * throughput_cycles);
    note($sformatf("window: %0d idle cycles, %0d lone dispatches, %0d half-beats in %0d core cycles",
                   throughput_idle, throughput_lone, throughput_halves, throughput_cycles));
    $display("FIGURE egress_throughput_reduced_pct %0.2f", percent);
  endtask

  // Every register over AHB-Lite
  task automatic test_registers();
    logic [31:0] data;
    int ids [8];
    ahb_req_t req;
    bit saw_busy;
    idle_check = 1;

    note("reset values");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'h0000_00f0, "CTRL");
    check_status(0, "reset");
    expect_read(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");
    expect_read(ADDR_IRQ_ENABLE, 1, "IRQ_ENABLE");
    check_counters("reset");

    // a burst of SEQ reads over the context array
    for (int c = 0; c < CONTEXTS; c++) begin
      req.id = ahb_next_id;
      ahb_next_id++;
      req.write = 0;
      req.other = 0;
      req.other_waits = 0;
      req.addr = ADDR_CONTEXT + 4 * c;
      req.data = 0;
      req.size = 3'd2;
      req.sequential = (c != 0);
      req.allow_waits = 0;
      ahb_queue.push_back(req);
      if (c == CONTEXTS - 1)
        ahb_wait(req.id);
    end
    for (int c = 0; c < CONTEXTS; c++)
      if (ahb_result[req.id - CONTEXTS + 1 + c] !== 0)
        fail($sformatf("CONTEXT[%0d] after reset 0x%08h", c, ahb_result[req.id - CONTEXTS + 1 + c]));

    note("read-write fields");
    write_ctrl(32'hffff_ffff);
    ctrl_value = 32'hf1;
    expect_read(ADDR_CTRL, 32'h0000_00f1, "CTRL all ones");
    wait_rate(1, "CTRL all ones", saw_busy);
    write_ctrl(32'h0000_0000);
    expect_read(ADDR_CTRL, 32'h0, "CTRL zero");
    wait_rate(0, "CTRL zero", saw_busy);
    write_ctrl(32'h0000_00f0);
    ahb_write(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    expect_read(ADDR_IRQ_ENABLE, 32'hf, "IRQ_ENABLE all ones");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE zero");
    ahb_write(ADDR_IRQ_STATUS, 32'hffff_ffff);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing nothing");

    note("read-only and unmapped addresses");
    gen_on = 1;
    wait_core(200);
    gen_on = 0;
    wait_quiet(2000, "before read-only writes");
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_CELLS_ACCEPTED, 32'h0);
    ahb_write(ADDR_CELLS_SENT, 32'h0);
    ahb_write(ADDR_DROP_WINDOW, 32'hffff);
    ahb_write(ADDR_DROP_DUPLICATE, 32'hffff);
    ahb_write(ADDR_FRAMING, 32'hffff);
    ahb_write(ADDR_CONTEXT + 4 * 5, 32'h1234);
    foreach (ids[i]) begin
      logic [11:0] addr;
      addr = i == 0 ? 12'h014 : i == 1 ? 12'h03c : i == 2 ? 12'h054 : i == 3 ? 12'h0fc :
             i == 4 ? 12'h180 : i == 5 ? 12'h300 : i == 6 ? 12'h904 : 12'hffc;
      ahb_write(addr, 32'hffff_ffff);
      expect_read(addr, 32'h0, "unmapped address");
    end
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    check_status(0, "after write");
    expect_read(ADDR_CTRL, 32'h0000_00f0, "CTRL after unmapped writes");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    check_counters("after read-only writes");
    check_contexts(0, CONTEXTS, "after read-only writes");

    note("byte lanes and low address bits");
    expect_read(ADDR_CTRL + 1, 32'h0000_00f0, "CTRL at +1");
    expect_read(ADDR_CTRL + 3, 32'h0000_00f0, "CTRL at +3");
    req.id = ahb_next_id;
    ahb_next_id++;
    req.write = 1;
    req.other = 0;
    req.addr = ADDR_IRQ_ENABLE + 2;
    req.data = 32'h0000_0005;
    req.size = 3'd0;
    req.sequential = 0;
    req.allow_waits = 0;
    ahb_queue.push_back(req);
    ahb_wait(req.id);
    irq_enable = 4'h5;
    irq_enable_settle = fab_cycle + 3;
    expect_read(ADDR_IRQ_ENABLE, 32'h5, "IRQ_ENABLE byte write");

    note("back-to-back transfers");
    ids[0] = ahb_issue(1, ADDR_IRQ_ENABLE, 32'h3);
    ids[1] = ahb_issue(0, ADDR_IRQ_ENABLE, 0);
    ids[2] = ahb_issue(0, ADDR_CELLS_SENT, 0);
    ids[3] = ahb_issue(1, ADDR_IRQ_ENABLE, 32'hc);
    ids[4] = ahb_issue(0, ADDR_CONTEXT + 4 * 9, 0);
    ids[5] = ahb_issue(0, ADDR_IRQ_ENABLE, 0);
    ids[6] = ahb_issue(0, ADDR_ID, 0);
    ids[7] = ahb_issue(0, ADDR_DROP_WINDOW, 0);
    ahb_wait(ids[7]);
    irq_enable = 4'hc;
    irq_enable_settle = fab_cycle + 3;
    if (ahb_result[ids[1]] !== 32'h3)
      fail($sformatf("IRQ_ENABLE read after write gave 0x%08h", ahb_result[ids[1]]));
    if (ahb_result[ids[2]] !== (model.cells_sent & 65535))
      fail($sformatf("CELLS_SENT back to back gave 0x%08h", ahb_result[ids[2]]));
    if (ahb_result[ids[4]] !== model.context_word(9))
      fail($sformatf("CONTEXT[9] back to back gave 0x%08h", ahb_result[ids[4]]));
    if (ahb_result[ids[5]] !== 32'hc)
      fail($sformatf("IRQ_ENABLE after a write behind a core read gave 0x%08h", ahb_result[ids[5]]));
    if (ahb_result[ids[6]] !== ID_VALUE)
      fail($sformatf("ID back to back gave 0x%08h", ahb_result[ids[6]]));
    if (ahb_result[ids[7]] !== 0)
      fail($sformatf("DROP_WINDOW back to back gave 0x%08h", ahb_result[ids[7]]));
    for (int i = 2; i < 8; i += 2)
      if (i != 6 && ahb_waits[ids[i]] == 0)
        fail("core register read completed without a wait state");

    note("transfers to another slave with wait states");
    req.id = ahb_next_id;
    ahb_next_id++;
    req.write = 1;
    req.other = 1;
    req.other_waits = 4;
    req.addr = ADDR_IRQ_ENABLE;
    req.data = 32'h0;
    req.size = 3'd2;
    req.sequential = 0;
    ahb_queue.push_back(req);
    ids[0] = ahb_issue(1, ADDR_IRQ_ENABLE, 32'h9);
    req.id = ahb_next_id;
    ahb_next_id++;
    req.write = 0;
    req.other_waits = 3;
    ahb_queue.push_back(req);
    ids[1] = ahb_issue(0, ADDR_IRQ_ENABLE, 0);
    ahb_wait(ids[1]);
    irq_enable = 4'h9;
    irq_enable_settle = fab_cycle + 3;
    if (ahb_result[ids[1]] !== 32'h9)
      fail($sformatf("IRQ_ENABLE after transfers to another slave gave 0x%08h", ahb_result[ids[1]]));
    write_irq_enable(4'h1);

    note("traffic and counters");
    gen_on = 1;
    wait_core(600);
    gen_on = 0;
    check_quiet("registers end", CONTEXTS);

    note("test mode: fab_rst_n reaches the registers without its synchronizer");
    test_mode_reset();
  endtask

  // Raise irq with a window drop, switch every clock to scan_clk and check
  // that irq falls at the first scan_clk edge after fab_rst_n falls. The
  // bench's own checks stop first, since they count functional clocks.
  task automatic test_mode_reset();
    write_irq_enable(4'h2);
    void'(error_cell(0, 3, next_seq[3] + 16, CHECK_WINDOW, 0));
    wait_quiet(200, "window drop before test mode");
    settle_irq();
    if (irq !== 1'b1)
      fail("irq low after a window drop");
    running = 0;
    phase_watch = 0;
    @(negedge scan_clk);
    test_mode = 1;
    repeat (4)
      @(posedge scan_clk);
    #(0.1);
    if (irq !== 1'b1)
      fail("irq fell when test_mode rose");
    @(negedge scan_clk);
    fab_rst_n = 0;
    @(posedge scan_clk);
    #(0.1);
    if (irq !== 1'b0)
      fail("irq still high one scan_clk edge after fab_rst_n fell in test mode");
    if (egress_valid !== 1'b0 || ahb_hreadyout !== 1'b1)
      fail("egress_valid or ahb_hreadyout wrong in test-mode reset");
    @(negedge scan_clk);
    fab_rst_n = 1;
    repeat (2)
      @(posedge scan_clk);
    @(negedge scan_clk);
    test_mode = 0;
    note("irq fell at the first scan_clk edge of the reset");
  endtask

  // Window wrap and full windows
  task automatic test_window();
    logic [31:0] data;
    int head [CONTEXTS];
    int order [$];
    cell_req_t entry;
    write_irq_enable(4'hf);
    idle_check = 1;
    wait_check = 1;

    note("two contexts through several sequence wraps");
    for (int c = 0; c < CONTEXTS; c++)
      gen_context[c] = (c == 5 || c == 22);
    gen_on = 1;
    wait_core(3500);
    gen_on = 0;
    wait_quiet(2000, "wrap");
    note($sformatf("ctx 5 at seq %0d, ctx 22 at seq %0d", next_seq[5], next_seq[22]));
    check_contexts(5, 1, "wrap");
    check_contexts(22, 1, "wrap");
    for (int c = 0; c < CONTEXTS; c++)
      gen_context[c] = 1;

    note("every window full behind a missing head, egress stalled");
    wait_check = 0;
    ready_mode = 3;
    for (int c = 0; c < CONTEXTS; c++) begin
      head[c] = next_seq[c];
      for (int s = 1; s < WINDOW; s++)
        order.push_back(c * 256 + ((head[c] + s) & 255));
    end
    order.shuffle();
    foreach (order[i]) begin
      entry = make_cell(order[i] / 256, order[i] % 256);
      entry.expect_outcome = CHECK_ACCEPT;
      plane_queue[i % PLANES].push_back(entry);
    end
    while (!senders_idle())
      wait_fab(10);
    wait_fab(60);
    for (int c = 0; c < CONTEXTS; c += 5) begin
      ahb_read(ADDR_CONTEXT + 4 * c, data);
      if (data !== {16'd0, head[c][7:0], head[c][7:0]})
        fail($sformatf("CONTEXT[%0d] 0x%08h with its head cell missing", c, data));
    end

    note("head cells arrive");
    for (int c = 0; c < CONTEXTS; c++) begin
      entry = make_cell(c, head[c]);
      entry.expect_outcome = CHECK_ACCEPT;
      plane_queue[c % PLANES].push_back(entry);
      next_seq[c] = (head[c] + WINDOW) & 255;
      unreleased[c] = WINDOW;
    end
    while (!senders_idle())
      wait_fab(10);
    wait_fab(60);
    for (int c = 0; c < CONTEXTS; c++) begin
      ahb_read(ADDR_CONTEXT + 4 * c, data);
      if (data[15:8] !== ((head[c] + WINDOW) & 255) || ((data[7:0] - head[c]) & 255) > WINDOW)
        fail($sformatf("CONTEXT[%0d] head %0d frontier %0d, expected frontier %0d", c, data[7:0],
                       data[15:8], (head[c] + WINDOW) & 255));
    end
    ready_mode = 0;
    wait_quiet(4000, "full windows");
    check_contexts(0, CONTEXTS, "full windows");

    note("one window filled from its far end, frontier polled");
    ctx_window_far_end(7);
    wait_quiet(2000, "far end");

    // frontier moves of 4 to 8 cells into an idle egress
    for (int size = 4; size <= 8; size += 2)
      head_last_blocks(size);
    head_last_blocks(5);

    note("a lone cell among ready pairs, on every context");
    lone_checked = 0;
    lone_order_check = 1;
    for (int delay = 0; delay < 3; delay++)
      for (int c = 0; c < CONTEXTS; c++)
        lone_among_pairs(c, WINDOW, delay);
    lone_order_check = 0;
    note($sformatf("%0d lone cells left ahead of ready pairs, the earliest after at most %0d cycles",
                   lone_checked, shortest_lone_wait));
    if (lone_checked < 3 * CONTEXTS)
      fail("bench: lone cells among pairs were not produced");
    check_quiet("window end", CONTEXTS);
  endtask

  // Wait until no cell of one context is left in the buffer
  task automatic wait_context_drained(int ctx, int limit, string what);
    longint start;
    bit left;
    start = fab_cycle;
    do begin
      wait_fab(1);
      left = in_dispatch || egress_valid === 1'b1 || !senders_idle();
      foreach (model.cells[k])
        if (k / 256 == ctx)
          left = 1;
      if (fab_cycle - start > limit) begin
        fail($sformatf("%s: ctx %0d not drained after %0d cycles", what, ctx, limit));
        return;
      end
    end while (left);
  endtask

  // Store size - 1 cells of every context behind its missing head, then send
  // the heads one at a time, each into an idle egress
  task automatic head_last_blocks(int size);
    int head [CONTEXTS];
    int plane;
    cell_req_t entry;
    note($sformatf("blocks of %0d cells on every context, head last", size));
    plane = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      head[c] = next_seq[c];
      for (int s = 1; s < size; s++) begin
        entry = make_cell(c, head[c] + s);
        entry.expect_outcome = CHECK_ACCEPT;
        plane_queue[plane % PLANES].push_back(entry);
        plane++;
      end
      next_seq[c] = (head[c] + size) & 255;
      unreleased[c] += size;
    end
    while (!senders_idle())
      wait_fab(10);
    wait_fab(60);
    for (int c = 0; c < CONTEXTS; c++) begin
      entry = make_cell(c, head[c]);
      entry.expect_outcome = CHECK_ACCEPT;
      plane_queue[(c + size) % PLANES].push_back(entry);
      wait_context_drained(c, 300, "head-last block");
    end
    wait_quiet(400, "head-last blocks");
    check_contexts(0, CONTEXTS, $sformatf("blocks of %0d", size));
  endtask

  // Store pairs of two other contexts behind a stalled egress, then let
  // egress run and send a single cell of ctx, delay cycles later
  task automatic lone_among_pairs(int ctx, int reserve, int delay);
    ready_mode = 3;
    for (int i = 1; i <= 2; i++)
      for (int s = 0; s < reserve; s++)
        plane_queue[(i + s) % PLANES].push_back(next_cell((ctx + i) % CONTEXTS));
    while (!senders_idle())
      wait_fab(10);
    wait_fab(40);
    ready_mode = 0;
    wait_core(8);
    void'(send_cell(ctx % PLANES, ctx, fab_cycle + 1 + delay, 0));
    wait_quiet(1000, "lone among pairs");
  endtask

  task automatic ctx_window_far_end(int ctx);
    int head;
    logic [31:0] data;
    cell_req_t entry;
    head = next_seq[ctx];
    for (int s = WINDOW - 1; s >= 1; s--) begin
      entry = make_cell(ctx, head + s);
      entry.expect_outcome = CHECK_ACCEPT;
      plane_queue[s % PLANES].push_back(entry);
    end
    while (!senders_idle())
      wait_fab(5);
    entry = make_cell(ctx, head);
    entry.expect_outcome = CHECK_ACCEPT;
    plane_queue[0].push_back(entry);
    next_seq[ctx] = (head + WINDOW) & 255;
    for (int i = 0; i < 12; i++) begin
      ahb_read(ADDR_CONTEXT + 4 * ctx, data);
      if (((data[15:8] - head) & 255) > WINDOW || ((data[15:8] - data[7:0]) & 255) > WINDOW)
        fail($sformatf("CONTEXT[%0d] head %0d frontier %0d with head cell %0d", ctx, data[7:0],
                       data[15:8], head));
    end
  endtask

  // Frontier moves of 8 cells, read while they happen. Every window holds 7
  // cells behind its missing head. Each head cell then arrives alone, and a
  // CONTEXT read starts 3 to 8 cycles after it is sent, a different delay in
  // each round, so that every context is read on both sides of its move. The
  // frontier may only be at the head or 8 cells past it, never in between.
  task automatic test_frontier_steps();
    int rounds;
    int first_delay;
    int head [CONTEXTS];
    int at_head [CONTEXTS];
    int moved [CONTEXTS];
    int plane;
    int delay;
    int frontier;
    int reads_at_head;
    int reads_moved;
    logic [31:0] data;
    cell_req_t entry;
    rounds = 6;
    first_delay = 3;
    for (int c = 0; c < CONTEXTS; c++) begin
      at_head[c] = 0;
      moved[c] = 0;
    end

    for (int round = 0; round < rounds; round++) begin
      // store 7 cells behind each missing head
      plane = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        head[c] = next_seq[c];
        for (int s = 1; s < 8; s++) begin
          entry = make_cell(c, head[c] + s);
          entry.expect_outcome = CHECK_ACCEPT;
          plane_queue[plane % PLANES].push_back(entry);
          plane++;
        end
        next_seq[c] = (head[c] + 8) & 255;
        unreleased[c] += 8;
      end
      while (!senders_idle())
        wait_fab(10);
      wait_fab(40);

      // send each head alone and read its context during the move
      reads_at_head = 0;
      reads_moved = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        delay = first_delay + (c + round) % rounds;
        entry = make_cell(c, head[c]);
        entry.expect_outcome = CHECK_ACCEPT;
        entry.burst = 1;
        entry.start_cycle = fab_cycle + 1;
        plane_queue[c % PLANES].push_back(entry);
        wait_fab(1 + delay);
        ahb_read(ADDR_CONTEXT + 4 * c, data);
        frontier = (data[15:8] - head[c]) & 255;
        if (data[31:16] !== 0 || (frontier != 0 && frontier != 8) || ((data[7:0] - head[c]) & 255) > 8)
          fail($sformatf("CONTEXT[%0d] head %0d frontier %0d, %0d cycles after head cell %0d was sent; frontier must be %0d or %0d",
                         c, data[7:0], data[15:8], delay, head[c], head[c], (head[c] + 8) & 255));
        if (trace)
          note($sformatf("CONTEXT[%0d] head %0d frontier %0d, %0d cycles after head cell %0d was sent", c,
                         data[7:0], data[15:8], delay, head[c]));
        if (frontier == 0) begin
          at_head[c]++;
          reads_at_head++;
        end else begin
          moved[c]++;
          reads_moved++;
        end
        wait_context_drained(c, 300, "frontier steps");
      end
      note($sformatf("round %0d: %0d reads before the move, %0d after", round, reads_at_head, reads_moved));
    end

    // every context must have been read on both sides of its move
    for (int c = 0; c < CONTEXTS; c++)
      if (at_head[c] == 0 || moved[c] == 0)
        fail($sformatf("bench: CONTEXT[%0d] read %0d times before and %0d after its moves", c, at_head[c],
                       moved[c]));
    check_quiet("frontier steps end", CONTEXTS);
  endtask

  // Minimum-length resets from a random start: power-on by fab_rst_n alone,
  // then each reset at random moments of traffic. Gate-level runs start it
  // from random contents. An RTL run with +verilator+rand+reset+2 must hold
  // the assertions off until both resets are released, as make
  // check-random-start does, because the credit assertion of rab_plane_rx
  // fires before the reset has acted.
  task automatic test_reset_start();
    bit saw_busy;
    string what;
    note("powered on by fab_rst_n alone");
    expect_read(ADDR_ID, ID_VALUE, "ID after power-on");
    expect_read(ADDR_CTRL, 32'h0000_00f0, "CTRL after power-on");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after power-on");
    check_irq_status("after power-on");
    wait_rate(0, "full rate after power-on", saw_busy);
    check_counters("after power-on");
    check_contexts(0, CONTEXTS, "after power-on");
    write_irq_enable(4'hf);
    idle_check = 1;

    for (int i = 0; i < 6; i++) begin
      gen_on = 1;
      wait_core(random_range(100, 400));
      #(random_range(0, 1500) / 1000.0);
      case (i % 3)
        0: begin
          what = "core_rst_n alone at a random moment";
          note(what);
          pulse_core_reset(RESET_NS, 1);
          restart_after_core_reset(what);
        end
        1: begin
          what = "fab_rst_n alone at a random moment";
          note(what);
          pulse_fab_reset(RESET_NS, 0, 0);
          wait_core_ready(what);
          check_irq_status(what);
          write_irq_enable(4'hf);
        end
        default: begin
          what = "both resets at a random moment";
          note(what);
          pulse_fab_reset(RESET_NS, 1, 0);
          wait_core_ready(what);
          check_clock_rate(0, what);
          check_irq_status(what);
          write_irq_enable(4'hf);
        end
      endcase
      gen_on = 1;
      wait_core(200);
      check_quiet(what, CONTEXTS);

      // the second round starts each reset from reduced rate
      if (i == 2) begin
        write_ctrl(32'h0000_00f1);
        wait_rate(1, "reduced rate for the second round", saw_busy);
      end
    end
  endtask

  // Wait so that a reset asserted now and held for the given length ends
  // 20 ps before a falling clk_fab edge, where the bench drives the first
  // cycle after the release
  task automatic align_release_before_fall(real length);
    real period;
    period = 2 * fab_half;
    @(negedge clk_fab);
    #($ceil((length + 0.020) / period) * period - 0.020 - length);
  endtask

  // Hold the measured first cells to the latency limit
  task automatic check_first_latency(string what);
    int measured;
    measured = 0;
    foreach (latency_log[i]) begin
      if (!latency_log[i].measured)
        continue;
      measured++;
      if (latency_log[i].latency > LATENCY_LIMIT)
        fail($sformatf("%s: first cell ctx %0d seq %0d left egress %0d core cycles after its pop", what,
                       latency_log[i].ctx, latency_log[i].seq, latency_log[i].latency));
    end
    if (measured == 0)
      fail($sformatf("bench: %s: the first cell met a busy egress", what));
    latency_log.delete();
  endtask

  // Accesses in the first cycle after each reset ends
  task automatic test_reset_first_cycle();
    write_irq_enable(4'hf);
    idle_check = 1;
    for (int kind = 0; kind < 3; kind++)
      for (int ready_low = 0; ready_low < 2; ready_low++)
        for (int lag = 0; lag < 2; lag++) begin
          credit_lag = lag;
          first_cycle_after(kind, ready_low);
        end
    credit_lag = 0;
    check_quiet("first cycle end", CONTEXTS);
  endtask

  // Reset in mid-traffic, with egress_ready held high, or low so that a beat
  // waits on egress across the reset. After the release: an AHB access in
  // the first cycle that may carry one, a plane beat in the first cycle that
  // the plane may take, and egress_ready high from the first core edge.
  task automatic first_cycle_after(int kind, bit ready_low);
    string kinds [3] = '{"core_rst_n alone", "fab_rst_n alone", "both resets"};
    string what;
    int read_id;
    int write_id;
    int plane;
    logic [31:0] data;
    cell_req_t entry;
    what = kinds[kind];
    if (ready_low)
      what = {what, ", egress_ready low across the reset"};
    else
      what = {what, ", egress_ready high"};
    if (credit_lag)
      what = {what, ", credits spent a cycle after their return"};
    note(what);
    gen_on = 1;
    wait_core(200);
    if (ready_low) begin
      ready_mode = 3;
      wait_core(20);
    end
    latency_log.delete();

    if (kind == 0) begin
      // let the senders gather credits while the core still holds cells
      gen_on = 0;
      wait_fab(12);
      align_release_before_fall(RESET_NS);
      pulse_core_reset(RESET_NS, 0);

      // first clk_fab cycle: a core register read and a beat on every plane
      // whose sender holds credits, which the disabled plane discards
      stale_watch = 1;
      ready_mode = 0;
      read_id = ahb_issue(0, ADDR_CELLS_SENT, 0);
      plane = 0;
      for (int p = 0; p < PLANES; p++)
        if (held[p] > 0) begin
          entry = make_cell(random_range(0, CONTEXTS - 1), $urandom);
          entry.tracked = 0;
          entry.burst = 1;
          entry.beats = held[p] < BEATS ? held[p] : BEATS;
          entry.start_cycle = fab_cycle;
          plane_queue[p].push_back(entry);
          sender_on[p] = 1;
          plane++;
        end
      if (plane == 0)
        fail($sformatf("bench: %s: no sender holds a credit after the reset", what));
      ahb_wait(read_id);
      if (ahb_result[read_id] !== 32'h0)
        fail($sformatf("%s: CELLS_SENT read in the first cycle gave 0x%08h", what, ahb_result[read_id]));

      // a core read right behind the STATUS read that shows CORE_READY
      wait_core_ready(what);
      core_up = 1;
      read_id = ahb_issue(0, ADDR_CELLS_ACCEPTED, 0);
      ahb_wait(read_id);
      if (ahb_result[read_id] !== 32'h0)
        fail($sformatf("%s: CELLS_ACCEPTED read right after CORE_READY gave 0x%08h", what, ahb_result[read_id]));
      while (!senders_idle())
        wait_fab(1);
      ahb_read(ADDR_CTRL, data);
      if (data[7:4] != 0)
        fail($sformatf("%s: CTRL 0x%08h, plane enables not cleared", what, data));
      ahb_write(ADDR_IRQ_STATUS, 32'h1);

      // a measured cell in the first cycle after the enables are written
      plane = 0;
      for (int p = 1; p < PLANES; p++)
        if (held[p] > held[plane])
          plane = p;
      ctrl_value = {ctrl_value[31:8], 4'hf, ctrl_value[3:0]};
      write_id = ahb_issue(1, ADDR_CTRL, ctrl_value);
      ahb_wait(write_id);
      for (int p = 0; p < PLANES; p++) begin
        flight[p].delete();
        deficit[p] = DEPTH - held[p];
        sender_on[p] = 1;
      end
      void'(send_cell(plane, 5, fab_cycle + 1, 1));
    end else begin
      pulse_fab_reset(RESET_NS, kind == 2, 1);

      // egress ready from the first core edge, a measured cell sent on the
      // first credit, and AHB transfers from the fourth clk_fab edge
      stale_watch = 1;
      ready_mode = 0;
      void'(send_cell(0, 5, 0, 1));
      wait_fab(FAB_RESET_EDGES + 1);
      write_id = ahb_issue(1, ADDR_IRQ_ENABLE, 32'hf);
      read_id = ahb_issue(0, ADDR_CELLS_SENT, 0);
      ahb_wait(read_id);
      if (ahb_result[read_id] !== 32'h0)
        fail($sformatf("%s: CELLS_SENT read behind the first transfer gave 0x%08h", what, ahb_result[read_id]));
      expect_read(ADDR_IRQ_ENABLE, 32'hf, {what, ": IRQ_ENABLE written in the first cycle allowed"});
      wait_core_ready(what);
      check_counter_bounds(ADDR_CELLS_ACCEPTED, "CELLS_ACCEPTED right after CORE_READY");
    end

    wait_quiet(600, what);
    if (stale_watch)
      fail($sformatf("bench: %s: no beat of the first cell was seen", what));
    check_first_latency(what);
    check_counters(what);
    check_contexts(5, 1, what);
  endtask

  // Minimum-length resets started in every cycle of each transfer between
  // clocks. The step is shorter than the shortest clock period, so each
  // cycle of every clock gets at least one start.
  task automatic test_reset_crossings();
    string kinds [3] = '{"core_rst_n alone", "fab_rst_n alone", "both resets"};
    string transfers [5] = '{"plane beat", "release", "core register read", "error event", "rate switch"};
    real spans [5] = '{14.0, 12.0, 14.0, 16.0, 16.0};
    real step;
    int points;
    step = 0.8 * 2 * hi_half;
    write_irq_enable(4'hf);
    idle_check = 1;
    for (int transfer = 0; transfer < 5; transfer++)
      for (int kind = 0; kind < 3; kind++) begin
        if (transfer == 3 && kind == 0)
          long_core_reset_reads();
        points = int'($ceil(spans[transfer] / step));
        note($sformatf("%s at %0d points of a %s, %0.3f ns apart", kinds[kind], points, transfers[transfer], step));
        for (int point = 0; point < points; point++)
          reset_in_transfer(transfer, kind, 0.013 + point * step,
                            $sformatf("%s %0.2f ns into a %s", kinds[kind], 0.013 + point * step,
                                      transfers[transfer]));
      end
    check_quiet("crossings end", CONTEXTS);
  endtask

  // A core register read that is waiting when a long core reset begins, and
  // one that starts during it, both complete with 0 before the reset ends
  task automatic long_core_reset_reads();
    int waiting;
    int started;
    bit done;
    string what;
    what = "core register reads across a 200 ns core_rst_n";
    note(what);
    waiting = ahb_issue(0, ADDR_CELLS_SENT, 0);
    wait_fab(2);
    done = 0;
    fork
      begin
        pulse_core_reset(200.0, 0);
        done = 1;
      end
    join_none
    wait_fab(40);
    started = ahb_issue(0, ADDR_CELLS_ACCEPTED, 0);
    ahb_wait(started);
    if (core_rst_n !== 1'b0)
      fail($sformatf("%s: the reads completed only after the reset ended", what));
    if (ahb_result[waiting] !== 32'h0 || ahb_result[started] !== 32'h0)
      fail($sformatf("%s: read 0x%08h and 0x%08h", what, ahb_result[waiting], ahb_result[started]));
    while (!done)
      wait_fab(1);
    restart_after_core_reset(what);
    wait_quiet(600, what);
  endtask

  task automatic reset_in_transfer(int transfer, int kind, real offset, string what);
    int id;
    int low;
    int high;
    bit target;
    bit saw_busy;
    if (trace)
      note(what);

    // start the transfer at the port
    id = -1;
    case (transfer)
      0: begin
        void'(send_cell(int'(offset) % PLANES, 7, fab_cycle + 1, 0));
        wait_fab(1);
      end
      1: begin
        void'(send_cell(1, 9, fab_cycle + 1, 0));
        for (int i = 0; i < 200 && egress_valid !== 1'b1; i++)
          @(posedge egress_clk);
        if (egress_valid !== 1'b1)
          fail($sformatf("bench: %s: the cell never reached egress", what));
      end
      2: begin
        low = model.cells_sent;
        high = model.cells_accepted;
        id = ahb_issue(0, ADDR_CELLS_SENT, 0);
        wait_fab(1);
      end
      3: begin
        void'(error_cell(2, 11, next_seq[11] + 16, CHECK_WINDOW, fab_cycle + 1));
        wait_fab(1);
      end
      default: begin
        target = !ctrl_value[0];
        ctrl_value = {ctrl_value[31:1], target};
        id = ahb_issue(1, ADDR_CTRL, ctrl_value);
        wait_fab(1);
      end
    endcase
    #(offset);

    // reset and restart
    if (kind == 0) begin
      pulse_core_reset(RESET_NS, 0);

      // an event that met the reset may be lost
      if (transfer == 3)
        irq_settle[1] = NEVER;
      restart_after_core_reset(what);
      if (transfer == 3)
        ahb_write(ADDR_IRQ_STATUS, 32'h2);
    end else begin
      pulse_fab_reset(RESET_NS, kind == 2, 0);
      wait_core_ready(what);
      check_irq_status(what);
      write_irq_enable(4'hf);
      for (int p = 0; p < PLANES; p++)
        void'(send_cell(p, 4 * p + 1, 0, 0));
    end

    // the read completes, with 0 or a value from before the reset
    if (transfer == 2 && kind == 0) begin
      ahb_wait(id);
      if (ahb_result[id] !== 32'h0 && (ahb_result[id] < (low & 65535) || ahb_result[id] > (high & 65535)))
        fail($sformatf("%s: CELLS_SENT gave %0d, expected 0 or %0d to %0d", what, ahb_result[id], low, high));
    end

    // the switch completes; fab_rst_n returns the request to full rate
    if (transfer == 4)
      wait_rate(kind == 0 ? target : 1'b0, what, saw_busy);

    wait_quiet(600, what);
    check_counters(what);
  endtask

  // Resets across a STATUS read and after a rate switch

  // Wait for the edge at which an AHB-Lite request takes its address phase
  task automatic wait_address_phase(int id, output realtime edge_time);
    do begin
      @(negedge clk_fab);
      #(0.010);
    end while (!(ahb_address_valid && ahb_address.id == id));
    @(posedge clk_fab);
    edge_time = $realtime;
  endtask

  // Wait for the edge at which an AHB-Lite request completes
  task automatic wait_data_phase(int id, output realtime edge_time);
    while (!ahb_done_cycle.exists(id)) begin
      @(negedge clk_fab);
      #(0.010);
    end
    @(posedge clk_fab);
    edge_time = $realtime;
  endtask

  // Request a rate with a STATUS read in the cycle after the write. A write
  // that changes the request must show SWITCH_BUSY there, and one that
  // repeats it must not. Once SWITCH_BUSY reads clear, the last egress_clk
  // phase must already be one of the requested rate.
  task automatic request_rate(bit reduced, string what);
    int write_id;
    int read_id;
    bit change;
    real half;
    real last_phase;
    logic [31:0] data;
    change = ctrl_value[0] != reduced;
    ctrl_value = {ctrl_value[31:1], reduced};
    write_id = ahb_issue(1, ADDR_CTRL, ctrl_value);
    read_id = ahb_issue(0, ADDR_STATUS, 0);
    ahb_wait(read_id);
    data = ahb_result[read_id];
    if (ahb_done_cycle[read_id] != ahb_done_cycle[write_id] + 1)
      fail($sformatf("bench: %s: STATUS read %0d cycles after the CTRL write", what,
                     ahb_done_cycle[read_id] - ahb_done_cycle[write_id]));
    else if (change && data[2:1] != 2'b11)
      fail($sformatf("%s: STATUS 0x%08h in the cycle after a CTRL write to rate %0d, SWITCH_BUSY and CORE_READY must be set",
                     what, data, reduced));
    else if (!change && data !== {29'd0, 1'b1, 1'b0, reduced})
      fail($sformatf("%s: STATUS 0x%08h in the cycle after a CTRL write that repeats rate %0d", what, data, reduced));

    // poll until the switch is done
    for (int i = 0; i < 400 && data[1]; i++) begin
      ahb_read(ADDR_STATUS, data);
      if (data[31:3] != 0 || !data[2])
        fail($sformatf("%s: STATUS 0x%08h", what, data));
    end
    half = reduced ? lo_half : hi_half;
    last_phase = phase_ring[(phase_index + 7) % 8];
    if (data[1] || data[0] != reduced)
      fail($sformatf("%s: STATUS 0x%08h, rate %0d not reached", what, data, reduced));
    else if (last_phase < half - 0.0015 || last_phase > half + 0.0015)
      fail($sformatf("%s: SWITCH_BUSY clear with the last egress_clk phase %0.3f ns, expected %0.3f ns", what,
                     last_phase, half));
    check_clock_rate(reduced, what);
  endtask

  // Assert fab_rst_n for the given length, and with both set core_rst_n too,
  // skew ns after it or before it when skew is negative. Unlike
  // pulse_fab_reset, the bus is aborted only once the clk_fab domain has
  // taken the reset, so the transfers of its last two edges complete.
  task automatic pulse_fab_skewed(real length, bit both, real skew);
    realtime fab_fall;
    realtime core_fall;
    longint start_edges;
    begin_core_reset();
    if (both && skew < 0) begin
      core_rst_n = 0;
      #(-skew);
    end
    fab_in_reset = 1;
    fab_reset_cycles = 0;
    fab_rst_n = 0;
    fab_fall = $realtime;
    start_edges = core_edges;
    if (both) begin
      if (skew > 0)
        #(skew);
      core_rst_n = 0;
      core_fall = skew < 0 ? fab_fall + skew : $realtime;
      both_reset_time = $realtime;
      both_reset_active = 1;
      egress_cancel = 1;
    end else begin
      fork
        begin
          while (core_edges < start_edges + CORE_RESET_EDGES + 1)
            #(0.1);
          if (!fab_rst_n)
            egress_must_idle = 1;
        end
      join_none
    end

    // a write during reset is ignored
    wait_fab(FAB_RESET_EDGES + 3);
    ahb_abort();
    ahb_write(ADDR_IRQ_ENABLE, 32'ha);

    // release in the order of assertion
    if (both && skew < 0) begin
      #(core_fall + length - $realtime);
      both_reset_active = 0;
      core_rst_n = 1;
    end
    #(fab_fall + length - $realtime);
    if (!both && core_edges - start_edges < CORE_RESET_EDGES + 1)
      fail($sformatf("fab_rst_n alone held %0.1f ns saw only %0d clk_core edges", length, core_edges - start_edges));
    egress_must_idle = 0;
    both_reset_active = 0;
    fab_rst_n = 1;
    if (both && skew >= 0) begin
      #(core_fall + length - $realtime);
      core_rst_n = 1;
    end
    fab_reset_released();

    // The core domain may have entered reset before fab_rst_n fell
    if (both && skew < 0) begin
      irq_bits[0] = 1;
      irq_settle[0] = NEVER;
    end
  endtask

  // Two STATUS reads back to back at reduced rate, the first with its
  // address phase at edge N, and a reset that falls offset ns after N. Both
  // reads complete normally, the first with the value of the reduced rate.
  task automatic status_read_reset(int kind, real offset, real skew, string what);
    int ids [2];
    realtime edge_time;
    logic [31:0] shown [2];
    bit saw_busy;

    // settle at reduced rate, with every sender's credits home
    if (!ctrl_value[0])
      request_rate(1, {what, ", switch to reduced"});
    wait_quiet(600, what);
    expect_read(ADDR_STATUS, 32'h5, {what, ", STATUS before the reads"});

    // data phases from edge N to N + 1 and from N + 1 to N + 2
    ids[0] = ahb_issue(0, ADDR_STATUS, 0);
    ids[1] = ahb_issue(0, ADDR_STATUS, 0);
    wait_address_phase(ids[0], edge_time);
    note(what);
    #(0.005);
    shown[0] = ahb_hrdata;
    if (shown[0] !== 32'h5 || ahb_hreadyout !== 1'b1)
      fail($sformatf("%s: data phase of a STATUS read shows 0x%08h, ahb_hreadyout %b", what, shown[0], ahb_hreadyout));
    fork
      begin
        #(edge_time + 2 * fab_half - 0.005 - $realtime);
        if (ahb_hrdata !== shown[0] || ahb_hreadyout !== 1'b1)
          fail($sformatf("%s: STATUS read completes at edge N + 1 with 0x%08h, ahb_hreadyout %b, after its data phase showed 0x%08h",
                         what, ahb_hrdata, ahb_hreadyout, shown[0]));
        if (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_haddr == ADDR_STATUS && !ahb_hwrite))
          fail($sformatf("bench: %s: no second STATUS read at edge N + 1", what));
        #(0.010);
        shown[1] = ahb_hrdata;
        #(2 * fab_half - 0.010);
        if (ahb_hrdata !== shown[1] || ahb_hreadyout !== 1'b1)
          fail($sformatf("%s: STATUS read completes at edge N + 2 with 0x%08h, ahb_hreadyout %b, after its data phase showed 0x%08h",
                         what, ahb_hrdata, ahb_hreadyout, shown[1]));
      end
    join_none
    #(edge_time + offset - $realtime);

    // reset and restart
    case (kind)
      0: begin
        pulse_core_reset(RESET_NS, 0);
        restart_after_core_reset(what);
        wait_rate(1, {what, ", rate after the reset"}, saw_busy);
      end
      default: begin
        pulse_fab_skewed(RESET_NS, kind == 2, skew);
        wait_core_ready(what);
        expect_read(ADDR_CTRL, 32'h0000_00f0, {what, ", CTRL after the reset"});
        wait_rate(0, {what, ", rate after the reset"}, saw_busy);
      end
    endcase
    check_irq_status(what);
    if (kind == 2 && skew < 0)
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
    request_rate(ctrl_value[0], {what, ", repeated request"});
  endtask

  // STATUS reads across each reset at reduced rate, with every output of
  // the clk_fab domain held to its edges
  task automatic test_status_reset();
    string kinds [3] = '{"core_rst_n alone", "fab_rst_n alone", "both resets"};
    real skews [8] = '{0.0, 0.25, 0.5, 0.75, 1.0, 1.25, 1.5, -1.0};
    real offset;
    string what;
    int count;
    timing_watch = 1;
    write_irq_enable(4'hf);
    count = 0;
    for (int kind = 0; kind < 3; kind++)
      foreach (skews[s]) begin
        if (kind < 2 && s > 0)
          continue;
        for (int point = 0; point < 15; point++) begin
          offset = point == 0 ? 0.010 : 0.05 * point;
          count++;
          what = $sformatf("point %0d: %s %0.2f ns into the data phase of a STATUS read", count, kinds[kind], offset);
          if (kind == 2)
            what = $sformatf("%s, core_rst_n %0.2f ns after fab_rst_n", what, skews[s]);
          status_read_reset(kind, offset, skews[s], what);
        end
      end
    check_quiet("status reset end", CONTEXTS);
    timing_watch = 0;
  endtask

  // One reset alone, a short delay after a CTRL write that starts a rate
  // switch, in full traffic. The switch completes, at the requested rate
  // after core_rst_n and then back at full rate after fab_rst_n.
  task automatic reset_after_switch(bit reduced, int kind, real delay, string what);
    int id;
    realtime switch_edge;
    bit saw_busy;

    // start from the other rate, in traffic on every context and plane
    if (ctrl_value[0] == reduced)
      request_rate(!reduced, {what, ", rate before the switch"});
    gen_on = 1;
    wait_core(random_range(150, 250));

    // the CTRL write completes at edge W
    ctrl_value = {ctrl_value[31:1], reduced};
    id = ahb_issue(1, ADDR_CTRL, ctrl_value);
    wait_data_phase(id, switch_edge);
    note(what);
    #(switch_edge + delay - $realtime);

    // reset and restart
    if (kind == 0) begin
      pulse_core_reset(RESET_NS, 0);
      restart_after_core_reset(what);
      wait_rate(reduced, {what, ", rate after the reset"}, saw_busy);
    end else begin
      pulse_fab_reset(RESET_NS, 0, 0);
      wait_core_ready(what);
      wait_rate(0, {what, ", rate after the reset"}, saw_busy);
    end

    // traffic again, then drain and compare
    gen_on = 1;
    wait_core(200);
    wait_quiet(2000, what);
    check_counters(what);
  endtask

  // Each reset alone at points 0.5 to 9 ns after the CTRL write of a rate
  // switch, both ways
  task automatic test_reset_alone();
    string kinds [2] = '{"core_rst_n alone", "fab_rst_n alone"};
    string rates [2] = '{"full", "reduced"};
    real delay;
    int count;
    timing_watch = 1;
    write_irq_enable(4'hf);
    idle_check = 1;
    count = 0;
    for (int way = 1; way >= 0; way--)
      for (int kind = 0; kind < 2; kind++)
        for (int point = 0; point < 35; point++) begin
          delay = 0.5 + 0.25 * point;
          count++;
          reset_after_switch(way, kind, delay, $sformatf("point %0d: %s %0.2f ns after the CTRL write of a switch to %s rate",
                                                         count, kinds[kind], delay, rates[way]));
        end
    check_quiet("reset alone end", CONTEXTS);
    timing_watch = 0;
  endtask

  // First-beat check pipeline

  // Contexts of the check pipeline tests
  localparam int EDGE_CTX = 12;
  localparam int BLOCKER_CTX = 13;
  localparam int FILLER_CTX = 14;
  localparam int CUT_CTX = 15;
  localparam int STALL_CTX = 16;
  localparam int RACE_CTX = 17;

  // A dispatch that waits behind a full egress reads its last beat, and
  // frees its slots, at the third core edge after the first egress transfer
  localparam int RELEASE_EDGES = 3;

  // Predict the pop edge of a beat sent into an empty FIFO
  function automatic longint pop_edge_of(longint send_cycle);
    return fab_edge_core[fab_cycle % 16] + core_edges_between(fab_cycle, send_cycle + 2) + 3;
  endfunction

  // Check pop edges before the next beats resolve
  task automatic expect_pops(int planes [$], longint edges [$], longint send, string what);
    while (fab_cycle < send + 2)
      wait_fab(1);
    if (fab_cycle != send + 2)
      fail($sformatf("bench: %s: pop edges checked late", what));
    foreach (planes[i])
      if (first_pop[planes[i]] != edges[i])
        fail($sformatf("bench: %s: first beat on plane %0d popped at core edge %0d, planned %0d", what,
                       planes[i], first_pop[planes[i]], edges[i]));
  endtask

  // Move a context to a sequence number
  task automatic advance_context(int ctx, int target);
    int plane;
    longint start;
    plane = 0;
    start = fab_cycle;
    while (next_seq[ctx] != (target & 255)) begin
      if (unreleased[ctx] < WINDOW && plane_queue[plane].size() < 2) begin
        void'(send_cell(plane, ctx, 0, 0));
        plane = (plane + 1) % PLANES;
      end else begin
        wait_fab(1);
      end
      if (fab_cycle - start > 4000) begin
        fail($sformatf("bench: ctx %0d did not reach seq %0d", ctx, target));
        return;
      end
    end
    wait_quiet(2000, "advance context");
  endtask

  // Stall a dispatch behind a full egress queue
  // A blocker dispatch takes four of the five egress credits, so the next
  // dispatch reads its first beat and then waits for egress_ready.
  task automatic stall_dispatch(int ctx, int count, int plane, output cell_req_t first);
    ready_mode = 3;
    void'(send_cell(plane, BLOCKER_CTX, fab_cycle + 1, 0));
    wait_fab(30);
    for (int i = 0; i < count; i++) begin
      cell_req_t entry;
      entry = send_cell((plane + i) % PLANES, ctx, fab_cycle + 1, 0);
      if (i == 0)
        first = entry;
    end
    wait_fab(30);
    if (egress_valid !== 1'b1)
      fail("bench: egress not offering a beat behind a stalled dispatch");
  endtask

  // Raise egress_ready at a core edge
  function automatic void ready_at(longint edge_number);
    ready_from = edge_number;
    first_transfer = -1;
    ready_mode = 4;
  endfunction

  task automatic expect_first_transfer(string what);
    longint start;
    start = fab_cycle;
    while (first_transfer < 0 && fab_cycle - start < 60)
      wait_fab(1);
    if (first_transfer != ready_from)
      fail($sformatf("bench: %s: first egress transfer at core edge %0d, planned %0d", what, first_transfer,
                     ready_from));
  endtask

  // Queue a first beat cut by a filler cell
  function automatic cell_req_t cut_probe(int plane, int ctx, int seq, longint start, int lead);
    cell_req_t entry;
    entry = make_cell(ctx, seq);
    entry.beats = 1;
    entry.burst = 1;
    entry.start_cycle = start;
    entry.head_lead = lead;
    entry.expect_outcome = model.distance(model.head[ctx] + lead, seq) < WINDOW ? CHECK_ACCEPT : CHECK_WINDOW;
    plane_queue[plane].push_back(entry);
    plane_queue[plane].push_back(next_cell(FILLER_CTX));
    return entry;
  endfunction

  // Same-slot first beats 0, 1 and 2 core cycles apart, behind an accept of
  // that slot on another plane or behind a cut of the cell in that slot
  task automatic test_slot_race();
    int order [12][2] = '{'{0, 1}, '{1, 0}, '{0, 3}, '{3, 0}, '{1, 2}, '{2, 1},
                          '{2, 3}, '{3, 2}, '{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};
    int kinds [2][3];
    int head;
    int first;
    int second;
    int apart;
    int gap;
    bit cut;
    bit first_wins;
    longint start;
    cell_req_t entry;
    string what;
    write_irq_enable(4'hf);
    idle_check = 1;
    kinds = '{'{0, 0, 0}, '{0, 0, 0}};
    note("same-slot first beats behind an accept or a cut, 0 to 2 core cycles apart");
    for (int t = 0; t < 24; t++) begin
      cut = t % 2;
      apart = (t / 2) % 3;
      first = order[t % 12][0];
      second = order[t % 12][1];

      // cut on the lower plane when the copy meets it in its cycle
      // The model takes the planes of one clk_fab cycle in order, so only
      // this order frees the slot before the copy there as in the RTL.
      if (cut && apart == 0 && first > second) begin
        first = order[t % 12][1];
        second = order[t % 12][0];
      end
      first_wins = apart > 0 || first < second;
      head = next_seq[RACE_CTX];
      if (cut)
        what = $sformatf("cut on plane %0d, first beat for the slot on plane %0d %0d core cycles later", first,
                         second, apart);
      else
        what = $sformatf("accept on plane %0d, first beat for the slot on plane %0d %0d core cycles later", first,
                         second, apart);
      note(what);
      if (apart == 0) begin
        start = fab_cycle + 4;
        gap = 0;
      end else if (!pick_split_start(apart, 4, start, gap)) begin
        fail($sformatf("bench: no send cycle found for first beats %0d core cycles apart", apart));
        continue;
      end
      for (int p = 0; p < PLANES; p++)
        first_pop[p] = -1;

      if (cut) begin
        // cut the head cell after two beats
        void'(error_cell(first, RACE_CTX, head, CHECK_ACCEPT, start - 2));
        plane_queue[first][plane_queue[first].size() - 1].beats = 2;
        entry = next_cell(FILLER_CTX);
        entry.burst = 1;
        plane_queue[first].push_back(entry);

        // resend it; a cut frees the slot for a copy in its own cycle too
        void'(error_cell(second, RACE_CTX, head, CHECK_ACCEPT, start + gap));
      end else begin
        void'(error_cell(first, RACE_CTX, head, first_wins ? CHECK_ACCEPT : CHECK_DUPLICATE, start));
        void'(error_cell(second, RACE_CTX, head, first_wins ? CHECK_DUPLICATE : CHECK_ACCEPT, start + gap));
      end
      next_seq[RACE_CTX] = (head + 1) & 255;
      wait_quiet(600, what);
      if (first_pop[second] - first_pop[first] != apart && !(cut && apart == 0))
        fail($sformatf("bench: %s: first beats popped at core edges %0d and %0d", what, first_pop[first],
                       first_pop[second]));
      kinds[cut][apart]++;
    end
    note($sformatf("accepts met 0, 1, 2 cycles later: %0d, %0d, %0d; cuts: %0d, %0d, %0d", kinds[0][0],
                   kinds[0][1], kinds[0][2], kinds[1][0], kinds[1][1], kinds[1][2]));
    settle_irq();
    check_quiet("slot race end", CONTEXTS);
  endtask

  // Check cells at the window's end as its head is freed
  // The head cell, or a pair from the head, waits behind a full egress, and
  // egress_ready is raised so that its free lands one edge before, at or one
  // edge after the pop edge of three first beats at head + 15 to head + 18.
  task automatic window_edge_trial(int trial);
    int head;
    int count;
    int offset;
    int lead;
    int plane;
    longint send;
    longint pop;
    int planes [$];
    longint edges [$];
    cell_req_t entry;
    string cells;
    string when;
    string what;
    count = 1 + trial % 2;
    offset = (trial % 4 == 2) ? 1 : (trial % 4 == 3) ? -1 : 0;
    lead = offset <= 0 ? count : 0;
    head = next_seq[EDGE_CTX];
    cells = count == 2 ? "head pair" : "head cell";
    when = offset < 0 ? "one edge before" : offset == 0 ? "at" : "one edge after";
    what = $sformatf("ctx %0d %s from seq %0d freed %s the pop edge of seq %0d to %0d", EDGE_CTX, cells, head, when,
                     (head + 14 + count) & 255, (head + 16 + count) & 255);
    note(what);
    stall_dispatch(EDGE_CTX, count, trial % PLANES, entry);

    // free at the pop edge plus offset
    send = fab_cycle + 2;
    pop = pop_edge_of(send);
    ready_at(pop - RELEASE_EDGES + offset);
    for (int i = 0; i < 3; i++) begin
      plane = (trial + i) % PLANES;
      first_pop[plane] = -1;
      void'(cut_probe(plane, EDGE_CTX, head + 14 + count + i, send, lead));
      planes.push_back(plane);
      edges.push_back(pop);
    end
    expect_pops(planes, edges, send, what);
    expect_first_transfer(what);
    wait_quiet(800, what);
    ready_mode = 0;
    check_counters(what);
    check_contexts(EDGE_CTX, 1, what);
  endtask

  task automatic test_window_edge();
    write_irq_enable(4'hf);
    note($sformatf("ctx %0d through its window to seq 236", EDGE_CTX));
    advance_context(EDGE_CTX, 236);
    for (int trial = 0; trial < 16; trial++)
      window_edge_trial(trial);
    settle_irq();
    check_quiet("window edge end", CONTEXTS);
  endtask

  // Hold a first beat behind a bank read
  // The beat ahead of it on its plane waits for the bank that a stalled
  // dispatch reads. Kind 0: the held cell lies at head + 16 and that read
  // frees the head. Kind 1: a lower plane takes the held cell's slot while it
  // waits. Kind 2: the held cell is on the lower plane and wins the slot.
  task automatic held_trial(int kind, int held_plane, int other_plane);
    int head;
    int bank;
    int seq;
    int base;
    longint send;
    longint pop;
    longint cut_pop;
    int planes [$];
    longint edges [$];
    cell_req_t stalled;
    string what;
    case (kind)
      0: what = $sformatf("first beat at head + 16 held on plane %0d while the head is freed", held_plane);
      1: what = $sformatf("first beat held on plane %0d while plane %0d takes its slot", held_plane, other_plane);
      default: what = $sformatf("first beat held on plane %0d claims its slot from plane %0d", held_plane, other_plane);
    endcase
    note(what);
    head = next_seq[EDGE_CTX];
    stall_dispatch(kind == 0 ? EDGE_CTX : STALL_CTX, 1, (held_plane + 1) % PLANES, stalled);
    bank = stalled.seq % 8;

    // three beats on that bank, then the first beat
    send = fab_cycle + 5;
    base = next_seq[CUT_CTX];
    void'(error_cell(held_plane, CUT_CTX, base + ((bank - base) & 7), CHECK_ACCEPT, send - 3));
    plane_queue[held_plane][plane_queue[held_plane].size() - 1].beats = 3;
    for (int p = 0; p < PLANES; p++)
      first_pop[p] = -1;
    pop = pop_edge_of(send);
    cut_pop = pop_edge_of(send - 1);
    seq = next_seq[RACE_CTX];
    case (kind)
      0: void'(cut_probe(held_plane, EDGE_CTX, head + 16, send, 1));
      1: begin
        void'(send_cell(other_plane, RACE_CTX, send, 0));
        void'(error_cell(held_plane, RACE_CTX, seq, CHECK_DUPLICATE, send));
      end
      default: begin
        void'(send_cell(held_plane, RACE_CTX, send, 0));
        void'(error_cell(other_plane, RACE_CTX, seq, CHECK_DUPLICATE, send));
      end
    endcase
    planes.push_back(held_plane);
    edges.push_back(pop);
    if (kind != 0) begin
      planes.push_back(other_plane);
      edges.push_back(pop);
    end

    // read the bank from the edge after the third beat's pop
    ready_at(cut_pop + 1);
    expect_pops(planes, edges, send, what);
    expect_first_transfer(what);
    wait_quiet(800, what);
    ready_mode = 0;
    check_counters(what);
  endtask

  task automatic test_held_check();
    int lower [6] = '{0, 0, 1, 0, 2, 1};
    int upper [6] = '{1, 2, 3, 3, 3, 2};
    write_irq_enable(4'hf);
    for (int trial = 0; trial < 18; trial++)
      case (trial % 3)
        0: held_trial(0, (trial / 3) % PLANES, -1);
        1: held_trial(1, upper[trial / 3], lower[trial / 3]);
        default: held_trial(2, lower[trial / 3], upper[trial / 3]);
      endcase
    check_contexts(EDGE_CTX, 1, "held first beats");
    settle_irq();
    check_quiet("held check end", CONTEXTS);
  endtask

  // Run

  function automatic real watchdog_us(string name);
    case (name)
      "latency", "registers": return 8.0;
      "reset_sweep", "errors", "reset_first_cycle", "rate_switch", "rate_drift": return 20.0;
      "backpressure", "reset_start": return 30.0;
      "window": return 40.0;
      "frontier_steps": return 20.0;
      "reset_crossings": return 150.0;
      "status_reset": return 60.0;
      "reset_alone": return 300.0;
      "slot_race", "window_edge", "held_check": return 12.0;
      "workload": return 640.0;
      default: return 14.0;
    endcase
  endfunction

  // Restore the switches that tests change, before the next test of a run
  task automatic next_test();
    bit saw_busy;
    gen_on = 0;
    wait_quiet(4000, "between tests");
    wait_check = 0;
    idle_check = 0;
    pair_rule_check = 0;
    lone_order_check = 0;
    ready_mode = 0;
    error_percent = 0;
    error_kind = -1;
    block_size = 1;
    packet_max = 5;
    for (int p = 0; p < PLANES; p++) begin
      send_percent[p] = 100;
      hold_target[p] = -1;
      gen_plane[p] = 1;
    end
    for (int c = 0; c < CONTEXTS; c++)
      gen_context[c] = 1;
    if (ctrl_value != 32'h0000_00f0) begin
      write_ctrl(32'h0000_00f0);
      wait_rate(0, "full rate between tests", saw_busy);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "rate_switch": test_rate_switch();
      "rate_drift": test_rate_drift();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "reset_sweep": test_reset_sweep();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "window": test_window();
      "reset_start": test_reset_start();
      "reset_first_cycle": test_reset_first_cycle();
      "reset_crossings": test_reset_crossings();
      "slot_race": test_slot_race();
      "window_edge": test_window_edge();
      "held_check": test_held_check();
      "frontier_steps": test_frontier_steps();
      "drop_counts": test_drop_counts();
      "status_reset": test_status_reset();
      "reset_alone": test_reset_alone();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // A run takes one test or a comma-separated list, run in turn
  initial begin
    int seed;
    real limit_us;
    string list;
    string tests [$];
    int from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    test_name = tests[0];

    // watchdog
    limit_us = 0.0;
    foreach (tests[i])
      limit_us += watchdog_us(tests[i]);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    note($sformatf("seed %0d, pll_hi %0.3f ns, pll_lo %0.3f ns, clk_fab %0.3f ns", seed, 2 * hi_half,
                   2 * lo_half, 2 * fab_half));

    // reset_start powers on by fab_rst_n alone
    power_on(test_name == "reset_start");
    if ($test$plusargs("reduced") && test_name != "registers" && test_name != "rate_switch") begin
      bit saw_busy;
      note("core clock at reduced rate");
      write_ctrl(32'h0000_00f1);
      wait_rate(1, "reduced rate for the run", saw_busy);
    end
    foreach (tests[i]) begin
      // Keep the drifted pll_lo away from the tests that need locked clocks
      if (tests[i] == "rate_drift" && i != tests.size() - 1)
        fail("bench: rate_drift must be the last test of its run");
      if (i > 0) begin
        note({"next test ", tests[i]});
        next_test();
        test_name = tests[i];
      end
      run_test(tests[i]);
    end

    note($sformatf("%0d beats received, %0d pairs, %0d lone cells (%0d with the next cell ready), %0d releases",
                   beats_received, pair_dispatches, lone_dispatches, lone_with_partner, releases_seen));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
