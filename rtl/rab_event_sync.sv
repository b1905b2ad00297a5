// Core event synchronizer

module rab_event_sync #(
  parameter int WIDTH = 3
) (
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic [WIDTH-1:0] event_core,

  input  logic             clk_fab,
  input  logic             fab_reset_n,
  input  logic             core_ready,
  output logic [WIDTH-1:0] event_fab
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] wanted;
  logic [WIDTH-1:0] idle;
  logic [WIDTH-1:0] request;
  logic [WIDTH-1:0] request_fab;
  logic [WIDTH-1:0] request_seen;
  logic [WIDTH-1:0] acknowledge_core;

  // Toggle a request for each event, or for events that wait on the last one
  assign wanted = pending | event_core;
  assign idle   = ~(request ^ acknowledge_core);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      request <= '0;
      pending <= '0;
    end else begin
      request <= request ^ (wanted & idle);
      pending <= wanted & ~idle;
    end
  end

  // Turn each toggle into a clk_fab pulse
  rab_sync #(
    .WIDTH (WIDTH)
  ) u_sync_request (
    .clk     (clk_fab),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_fab)
  );

  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= request_fab;
    end
  end

  // A core reset sets the requests back to 0, which is no event.
  assign event_fab = (request_fab ^ request_seen) & {WIDTH{core_ready}};

  // Return the acknowledge
  rab_sync #(
    .WIDTH (WIDTH)
  ) u_sync_acknowledge (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (request_fab),
    .q       (acknowledge_core)
  );

endmodule
