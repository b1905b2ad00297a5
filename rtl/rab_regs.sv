// Control and status registers

module rab_regs (
  input  logic        clk,
  input  logic        reset_n,

  // Byte offsets, htrans[0] and the upper write bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic        rate_request,
  output logic [3:0]  plane_enable,
  input  logic        rate_active,
  input  logic        switch_busy,
  input  logic        core_ready,
  input  logic [2:0]  core_event,

  output logic        core_read_request,
  output logic [6:0]  core_read_address,
  input  logic        core_read_done,
  input  logic [31:0] core_read_data
);

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [31:0] BLOCK_ID          = 32'h5241_4201;

  logic        transfer;
  logic        core_address;
  logic        data_read;
  logic        data_write;
  logic        data_core;
  logic [9:0]  data_address;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        core_ready_seen;
  logic        core_reset_entered;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] read_value;

  // Decode the address phase
  // Counters sit at words 0x10 to 0x14 and CONTEXT[c] at words 0x40 to 0x5F.
  assign transfer     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign core_address = (ahb_haddr[11:2] >= 10'h010 && ahb_haddr[11:2] <= 10'h014)
                      || (ahb_haddr[11:7] == 5'b00010);

  // Register the data phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_read  <= 1'b0;
      data_write <= 1'b0;
      data_core  <= 1'b0;
    end else if (ahb_hreadyout) begin
      data_read  <= transfer & ~ahb_hwrite;
      data_write <= transfer & ahb_hwrite;
      data_core  <= transfer & ~ahb_hwrite & core_address;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && ahb_hreadyout) begin
      data_address <= ahb_haddr[11:2];
    end
  end

  assign ahb_hreadyout = ~data_core | core_read_done;
  assign ahb_hresp     = 1'b0;

  // Read core registers through the bridge
  assign core_read_request = data_core;
  assign core_read_address = data_address[6:0];

  // Write CTRL
  assign write_ctrl       = data_write & (data_address == ADDRESS_CTRL);
  assign write_irq_status = data_write & (data_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = data_write & (data_address == ADDRESS_IRQ_ENABLE);

  // A core reset alone clears the plane enables. It wins over a write in the
  // same cycle, so no plane takes traffic for contexts the core has lost.
  assign core_reset_entered = core_ready_seen & ~core_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready_seen <= 1'b0;
    end else begin
      core_ready_seen <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_request <= 1'b0;
      plane_enable <= 4'hF;
    end else begin
      if (write_ctrl) begin
        rate_request <= ahb_hwdata[0];
      end
      if (core_reset_entered) begin
        plane_enable <= 4'h0;
      end else if (write_ctrl) begin
        plane_enable <= ahb_hwdata[7:4];
      end
    end
  end

  // Set and clear interrupt status
  // A set in the same cycle as a write of 1 wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~({4{write_irq_status}} & ahb_hwdata[3:0])) | {core_event, core_reset_entered};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 4'h1;
    end else if (write_irq_enable) begin
      irq_enable <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Select the read data
  always_comb begin
    case (data_address)
      ADDRESS_ID:         read_value = BLOCK_ID;
      ADDRESS_CTRL:       read_value = {24'h0, plane_enable, 3'b000, rate_request};
      ADDRESS_STATUS:     read_value = {29'h0, core_ready, switch_busy, rate_active};
      ADDRESS_IRQ_STATUS: read_value = {28'h0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {28'h0, irq_enable};
      default:            read_value = '0;
    endcase
  end

  assign ahb_hrdata = !data_read ? '0 : data_core ? core_read_data : read_value;

endmodule
