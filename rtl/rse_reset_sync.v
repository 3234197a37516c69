// Reset synchronizer giving an active-high synchronous reset
module rse_reset_sync (
  input  clk,
  input  arst_n,
  output reset
);

  reg       first_stage;
  reg       second_stage;
  reg [1:0] history;
  reg       reset_out;

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like any other input and the clock must run while it is low.
  always @(posedge clk) begin
    first_stage <= arst_n;
    second_stage <= first_stage;
    history <= {history[0], second_stage};
  end

  // Held for three cycles after a single low sample
  always @(posedge clk) begin
    reset_out <= ~(second_stage & history[0] & history[1]);
  end

  assign reset = reset_out;

endmodule
