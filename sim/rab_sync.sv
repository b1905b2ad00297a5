// Two-flop synchronizer with random resolution

module rab_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit that changes less than this before the sampling edge goes
  // metastable, and the first flop resolves to the old or the new value
  localparam realtime WINDOW_NS = 0.020;

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] d_seen = '0;
  logic [WIDTH-1:0] d_before = '0;
  realtime changed_at [WIDTH];
  longint late_samples = 0;
  longint late_old = 0;

  initial begin
    for (int i = 0; i < WIDTH; i++)
      changed_at[i] = -1.0;
  end

  // Note when each bit changes
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== d_seen[i]) begin
        d_before[i] = d_seen[i];
        changed_at[i] = $realtime;
      end
    d_seen = d;
  end

  // Sample, and resolve a late bit at random
  // A change in the same time step as the edge may not have been noted yet,
  // so it is found by comparing d with d_seen, and it counts as late.
  always @(posedge clk or negedge clear_n) begin
    logic [WIDTH-1:0] sample;
    bit now_changed;
    bit late;
    if (!clear_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sample = d;
      for (int i = 0; i < WIDTH; i++) begin
        now_changed = d[i] !== d_seen[i];
        late = now_changed || (changed_at[i] >= 0.0 && $realtime - changed_at[i] < WINDOW_NS);
        if (late) begin
          late_samples++;
          if ($urandom % 2) begin
            sample[i] = now_changed ? d_seen[i] : d_before[i];
            late_old++;
          end
        end
      end
      sync_stage1 <= sample;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

  // Report the late samples of this instance
  final begin
    if (late_samples > 0)
      $display("rab_sync: %m: %0d late samples, %0d resolved to the old value", late_samples, late_old);
  end

endmodule
