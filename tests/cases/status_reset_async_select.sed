# The held rate select clears at once while both resets are asserted
/^  always_ff @(posedge clk_fab) begin$/{
N
s/always_ff @(posedge clk_fab) begin\n    if (!select_reset_n) begin/always_ff @(posedge clk_fab or negedge both_clear_n) begin\n    if (!both_clear_n) begin/
}
