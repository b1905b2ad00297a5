// Quilotoa-RAB reference model
`timescale 1ns/1ps

package rab_model_pkg;

  localparam int PLANES = 4;
  localparam int CONTEXTS = 32;
  localparam int WINDOW = 16;
  localparam int BEATS = 4;

  // outcome of a first beat
  localparam int CHECK_ACCEPT = 0;
  localparam int CHECK_WINDOW = 1;
  localparam int CHECK_DUPLICATE = 2;

  // event bits, in IRQ_STATUS order
  localparam int EVENT_WINDOW = 2;
  localparam int EVENT_DUPLICATE = 4;
  localparam int EVENT_FRAMING = 8;

  typedef struct {
    int gen;
    bit eop;
    bit complete;
    bit released;
    bit sent;
    bit measure;
    longint pop_edge;
    longint stored_by;
    int plane;
  } cell_t;

  // 128 bits of beat data that change with every field
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] beat_data(int ctx, int seq, int beat, int gen);
    logic [31:0] key;
    logic [127:0] data;
    key = {gen[16:0], ctx[4:0], seq[7:0], beat[1:0]};
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = mix32(key ^ (32'h9e3779b9 * (word + 1)));
    return data;
  endfunction

  class rab_model;

    // context state as seen at the ports
    int head[CONTEXTS];
    int egress_next[CONTEXTS];
    cell_t cells[int];

    // framing state of each plane
    bit open[PLANES];
    int open_ctx[PLANES];
    int open_seq[PLANES];
    int open_gen[PLANES];
    int open_beats[PLANES];
    bit open_accepted[PLANES];
    bit orphan_run[PLANES];

    // counters, not wrapped
    int cells_accepted;
    int cells_sent;
    int drop_window;
    int drop_duplicate;
    int framing;

    function new();
      reset();
    endfunction

    function void reset();
      cells.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        head[c] = 0;
        egress_next[c] = 0;
      end
      for (int p = 0; p < PLANES; p++) begin
        open[p] = 0;
        open_beats[p] = 0;
        open_accepted[p] = 0;
        orphan_run[p] = 0;
      end
      cells_accepted = 0;
      cells_sent = 0;
      drop_window = 0;
      drop_duplicate = 0;
      framing = 0;
    endfunction

    function int key(int ctx, int seq);
      return ctx * 256 + (seq & 255);
    endfunction

    function int distance(int from, int to);
      return (to - from) & 255;
    endfunction

    function bit has_cell(int ctx, int seq, int gen);
      int k;
      k = key(ctx, seq);
      if (!cells.exists(k))
        return 0;
      return cells[k].gen == gen;
    endfunction

    // Cut the open cell of a plane and free its slot
    function void cut_open(int plane);
      int k;
      framing++;
      if (open_accepted[plane]) begin
        k = key(open_ctx[plane], open_seq[plane]);
        if (has_cell(open_ctx[plane], open_seq[plane], open_gen[plane]))
          if (!cells[k].complete)
            cells.delete(k);
      end
      open[plane] = 0;
      open_accepted[plane] = 0;
    endfunction

    // First beat of a cell; returns the outcome and the events in the upper bits
    function int first_beat(int plane, int ctx, int seq, int gen, bit eop, output int events);
      int outcome;
      cell_t entry;
      events = 0;
      orphan_run[plane] = 0;
      if (open[plane]) begin
        cut_open(plane);
        events |= EVENT_FRAMING;
      end

      if (distance(head[ctx], seq) >= WINDOW) begin
        outcome = CHECK_WINDOW;
        drop_window++;
        events |= EVENT_WINDOW;
      end else if (cells.exists(key(ctx, seq))) begin
        outcome = CHECK_DUPLICATE;
        drop_duplicate++;
        events |= EVENT_DUPLICATE;
      end else begin
        outcome = CHECK_ACCEPT;
        cells_accepted++;
        entry.gen = gen;
        entry.eop = eop;
        entry.complete = 0;
        entry.released = 0;
        entry.sent = 0;
        entry.measure = 0;
        entry.pop_edge = -1;
        entry.stored_by = -1;
        entry.plane = plane;
        cells[key(ctx, seq)] = entry;
      end

      open[plane] = 1;
      open_ctx[plane] = ctx;
      open_seq[plane] = seq;
      open_gen[plane] = gen;
      open_beats[plane] = 1;
      open_accepted[plane] = (outcome == CHECK_ACCEPT);
      return outcome;
    endfunction

    // Any later beat; returns the events
    function int next_beat(int plane);
      int k;
      if (!open[plane]) begin
        if (orphan_run[plane])
          return 0;
        orphan_run[plane] = 1;
        framing++;
        return EVENT_FRAMING;
      end
      open_beats[plane]++;
      if (open_beats[plane] == BEATS) begin
        if (open_accepted[plane]) begin
          k = key(open_ctx[plane], open_seq[plane]);
          cells[k].complete = 1;
        end
        open[plane] = 0;
        open_accepted[plane] = 0;
      end
      return 0;
    endfunction

    function void set_pop(int ctx, int seq, int gen, longint edge_number);
      if (has_cell(ctx, seq, gen))
        cells[key(ctx, seq)].pop_edge = edge_number;
    endfunction

    function void set_stored_by(int ctx, int seq, int gen, longint edge_number);
      if (has_cell(ctx, seq, gen))
        cells[key(ctx, seq)].stored_by = edge_number;
    endfunction

    function void set_measure(int ctx, int seq, int gen);
      if (has_cell(ctx, seq, gen))
        cells[key(ctx, seq)].measure = 1;
    endfunction

    // Cell that a release or a dispatch may take
    function string check_takeable(int ctx, int seq, string what);
      int k;
      k = key(ctx, seq);
      if (!cells.exists(k))
        return $sformatf("%s of ctx %0d seq %0d, a cell that is not in the buffer", what, ctx, seq);
      if (!cells[k].complete)
        return $sformatf("%s of ctx %0d seq %0d before its fourth beat arrived", what, ctx, seq);
      return "";
    endfunction

    function void retire(int k);
      if (cells[k].released && cells[k].sent)
        cells.delete(k);
    endfunction

    // Release port: count cells of ctx from its head
    function string take_release(int ctx, int count);
      string message;
      if (count < 1 || count > 2)
        return $sformatf("release of ctx %0d with count %0d", ctx, count);
      for (int i = 0; i < count; i++) begin
        message = check_takeable(ctx, head[ctx], "release");
        if (message != "")
          return message;
        cells[key(ctx, head[ctx])].released = 1;
        retire(key(ctx, head[ctx]));
        head[ctx] = (head[ctx] + 1) & 255;
      end
      return "";
    endfunction

    // First beat of a dispatch at egress
    function string dispatch_start(int ctx, int seq, bit pair, logic [1:0] eop,
                                   output int gen0, output int gen1);
      string message;
      int k;
      gen0 = 0;
      gen1 = 0;
      if (seq != egress_next[ctx])
        return $sformatf("ctx %0d sent seq %0d, expected seq %0d", ctx, seq, egress_next[ctx]);
      message = check_takeable(ctx, seq, "dispatch");
      if (message != "")
        return message;
      k = key(ctx, seq);
      gen0 = cells[k].gen;
      if (eop[0] !== cells[k].eop)
        return $sformatf("ctx %0d seq %0d eop[0] %0b, expected %0b", ctx, seq, eop[0], cells[k].eop);
      if (pair) begin
        message = check_takeable(ctx, seq + 1, "pair");
        if (message != "")
          return message;
        k = key(ctx, seq + 1);
        gen1 = cells[k].gen;
        if (eop[1] !== cells[k].eop)
          return $sformatf("ctx %0d seq %0d eop[1] %0b, expected %0b", ctx, (seq + 1) & 255,
                           eop[1], cells[k].eop);
      end else if (eop[1] !== 1'b0) begin
        return $sformatf("ctx %0d seq %0d lone cell with eop[1] set", ctx, seq);
      end
      return "";
    endfunction

    function void dispatch_end(int ctx, int seq, bit pair);
      int count;
      count = pair ? 2 : 1;
      for (int i = 0; i < count; i++) begin
        cells[key(ctx, seq + i)].sent = 1;
        retire(key(ctx, seq + i));
      end
      cells_sent += count;
      egress_next[ctx] = (seq + count) & 255;
    endfunction

    // First sequence number from the head whose cell is not stored
    function int frontier(int ctx);
      int seq;
      int k;
      seq = head[ctx];
      for (int i = 0; i < WINDOW; i++) begin
        k = key(ctx, seq);
        if (!cells.exists(k))
          break;
        if (!cells[k].complete)
          break;
        seq = (seq + 1) & 255;
      end
      return seq;
    endfunction

    function logic [31:0] context_word(int ctx);
      logic [7:0] front;
      logic [7:0] oldest;
      front = frontier(ctx);
      oldest = head[ctx];
      return {16'd0, front, oldest};
    endfunction

    // Oldest cell of ctx that has not left egress, or -1
    function int oldest_waiting(int ctx);
      int k;
      k = key(ctx, egress_next[ctx]);
      if (!cells.exists(k))
        return -1;
      if (cells[k].complete && !cells[k].sent)
        return egress_next[ctx];
      return -1;
    endfunction

    function cell_t get(int ctx, int seq);
      cell_t none;
      none.pop_edge = -1;
      none.stored_by = -1;
      none.measure = 0;
      none.complete = 0;
      if (!cells.exists(key(ctx, seq)))
        return none;
      return cells[key(ctx, seq)];
    endfunction

    // Nothing stored, open or in flight
    function bit empty();
      if (cells.num() != 0)
        return 0;
      for (int p = 0; p < PLANES; p++)
        if (open[p])
          return 0;
      return 1;
    endfunction

  endclass

endpackage
