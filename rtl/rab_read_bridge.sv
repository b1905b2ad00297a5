// Core register read bridge

module rab_read_bridge (
  input  logic        clk_fab,
  input  logic        fab_reset_n,
  input  logic        core_ready,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic        read_done,
  output logic [31:0] read_data,

  input  logic        clk_core,
  input  logic        core_reset_n,
  output logic [6:0]  status_addr,
  input  logic [31:0] status_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RELEASE
  } bridge_state_t;

  bridge_state_t state;
  logic          request;
  logic          request_core;
  logic          acknowledge;
  logic          acknowledge_fab;
  logic [6:0]    address;
  logic [6:0]    address_core;
  logic          selected;
  logic [31:0]   captured;

  // Raise the request and wait for the acknowledge
  // A core that is not ready, or leaves ready while the read waits, ends the
  // read with 0 so that the bus never hangs on a core in reset.
  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= 1'b0;
      case (state)
        IDLE: begin
          if (read_request && !read_done) begin
            if (core_ready) begin
              state   <= WAIT;
              request <= 1'b1;
            end else begin
              read_done <= 1'b1;
              read_data <= '0;
            end
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state     <= RELEASE;
            request   <= 1'b0;
            read_done <= 1'b1;
            read_data <= '0;
          end else if (acknowledge_fab) begin
            state     <= RELEASE;
            request   <= 1'b0;
            read_done <= 1'b1;
            read_data <= captured;
          end
        end
        default: begin
          if (!acknowledge_fab) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the address for the whole handshake
  always_ff @(posedge clk_fab) begin
    if (state == IDLE) begin
      address <= read_address;
    end
  end

  // Capture the value in the core domain
  rab_sync u_sync_request (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_core)
  );

  // Take the held address into the core first
  // The context select behind status_data then has a whole core cycle, and
  // only the address bits cross from clk_fab.
  always_ff @(posedge clk_core) begin
    if (request_core && !selected && !acknowledge) begin
      address_core <= address;
    end
  end

  assign status_addr = address_core;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      selected    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      selected    <= request_core & ~acknowledge;
      acknowledge <= request_core & (selected | acknowledge);
    end
  end

  always_ff @(posedge clk_core) begin
    if (selected && !acknowledge) begin
      captured <= status_data;
    end
  end

  rab_sync u_sync_acknowledge (
    .clk     (clk_fab),
    .clear_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_fab)
  );

endmodule
