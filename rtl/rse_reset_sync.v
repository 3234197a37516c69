// Reset synchronizer giving an active-high synchronous reset
module rse_reset_sync (
  input  clk,
  input  arst_n,
  output reset
);

  reg first_stage;
  reg second_stage;

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like any other input and the clock must run while it is low.
  always @(posedge clk) begin
    first_stage <= arst_n;
    second_stage <= first_stage;
  end

  // The second stage drives the reset without a further register, so the
  // domain enters and leaves reset at the third edge after the pin changes.
  assign reset = ~second_stage;

endmodule
