// SRAM bank and its command register

module rab_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         select_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] data_q;
  logic         data_clk;

  // Register the command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      select_q <= read_enable | write_enable;
      write_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      address_q <= read_address;
    else
      address_q <= write_address;
  end

  // Load write data only for a write
  rab_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (data_q),
    .clk     (clk),
    .ce_in   (select_q)
  );

  // One access per bank and cycle
  assert property (@(posedge clk) disable iff (!reset_n) !(read_enable && write_enable));

endmodule
