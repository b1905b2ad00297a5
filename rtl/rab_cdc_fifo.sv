// Asynchronous FIFO

module rab_cdc_fifo #(
  parameter  int WIDTH        = 143,
  parameter  int DEPTH        = 8,
  localparam int COUNT_WIDTH  = $clog2(DEPTH + 1)
) (
  input  logic                   test_mode,

  input  logic                   write_clk,
  input  logic                   write_clear,
  input  logic                   push,
  input  logic [WIDTH-1:0]       write_data,
  output logic [COUNT_WIDTH-1:0] write_used,

  input  logic                   read_clk,
  input  logic                   read_clear,
  input  logic                   read_enable,
  input  logic                   pop,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data
);

  // Pointers count over 2 x DEPTH. The Gray code is taken from the middle of
  // the next power of two, so the wrap changes one bit for any even modulus.
  localparam int MODULUS       = 2 * DEPTH;
  localparam int POINTER_WIDTH = $clog2(MODULUS);
  localparam int OFFSET        = ((1 << POINTER_WIDTH) - MODULUS) / 2;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t binary);
    pointer_t shifted;
    shifted = binary + pointer_t'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t shifted;
    shifted[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      shifted[i] = shifted[i+1] ^ gray[i];
    end
    return shifted - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t advance(pointer_t binary);
    return (binary == pointer_t'(MODULUS - 1)) ? '0 : binary + 1'b1;
  endfunction

  function automatic int unsigned entry_of(pointer_t binary);
    return (binary >= pointer_t'(DEPTH)) ? int'(binary) - DEPTH : int'(binary);
  endfunction

  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t write_gray_read;
  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t read_gray_write;
  pointer_t read_binary_write;
  pointer_t used_difference;

  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] storage [DEPTH];

  // Advance the write pointer
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= to_gray('0);
    end else if (push) begin
      write_binary <= advance(write_binary);
      write_gray   <= to_gray(advance(write_binary));
    end
  end

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    assign entry_enable[entry] = push & ~write_clear & (entry_of(write_binary) == entry);

    rab_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Count the used entries as the write side sees them
  rab_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_read (
    .clk     (write_clk),
    .clear_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_write)
  );

  assign read_binary_write = from_gray(read_gray_write);
  assign used_difference   = write_binary - read_binary_write;
  assign write_used        = (write_binary >= read_binary_write) ? COUNT_WIDTH'(used_difference)
                                                                 : COUNT_WIDTH'(used_difference + pointer_t'(MODULUS));

  // Advance the read pointer
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= to_gray('0);
    end else if (pop && read_valid) begin
      read_binary <= advance(read_binary);
      read_gray   <= to_gray(advance(read_binary));
    end
  end

  rab_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_write (
    .clk     (read_clk),
    .clear_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_read)
  );

  // Show the head entry
  // read_enable falls at once with either reset, before the other side can
  // flush its pointer, so the read side never acts on a pointer that jumps.
  assign read_valid = read_enable & ~read_clear & (write_gray_read != read_gray);
  assign read_data  = storage[entry_of(read_binary)];

  // Check the protocol
  write_not_full : assert property (@(posedge write_clk) disable iff (write_clear) !push || (write_used < COUNT_WIDTH'(DEPTH)));
  read_not_empty : assert property (@(posedge read_clk) disable iff (read_clear) !pop || read_valid);

endmodule
