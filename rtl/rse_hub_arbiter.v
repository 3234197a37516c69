// Round-robin arbiter over the eight queue heads that target one bank or one
// permutation macro. The priority pointer is kept as a thermometer mask of
// the lanes above the last winner, so the grant is the first set bit of the
// masked requests, or of all requests when none is left above the pointer.
// The winner's payload goes into the grant register.
module rse_hub_arbiter #(
  parameter PAYLOAD_WIDTH = 8
) (
  input                            clk,
  input                            reset,
  input      [7:0]                 request,
  input      [8*PAYLOAD_WIDTH-1:0] payload,
  output     [7:0]                 grant,
  output reg                       granted,
  output reg [PAYLOAD_WIDTH-1:0]   granted_payload
);

  // Checks armed by the first reset
  // A random power-up state is no state of the hub, so the assertions wait until
  // reset has acted once. The flag drives nothing and synthesis removes it.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  reg  [7:0] priority_mask;

  // First set bit, masked and unmasked
  // Each grant bit is formed in parallel from prefix ORs to keep the pop loop
  // shallow.
  wire [7:0] masked_request = request & priority_mask;
  wire       masked_any     = |masked_request;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_grant
      if (lane == 0) begin : g_first
        assign grant[lane] = request[lane] && (priority_mask[lane] || !masked_any);
      end else begin : g_next
        wire masked_below  = |masked_request[lane-1:0];
        wire request_below = |request[lane-1:0];
        assign grant[lane] = request[lane] && (priority_mask[lane] ? !masked_below : !(masked_any || request_below));
      end
    end
  endgenerate

  // Pointer moves past the winner
  always @(posedge clk) begin
    if (reset) begin
      priority_mask <= 8'hff;
    end else if (|request) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

  // Payload of the winner
  reg [PAYLOAD_WIDTH-1:0] selected;
  integer source;

  always @* begin
    selected = {PAYLOAD_WIDTH{1'b0}};
    for (source = 0; source < 8; source = source + 1) begin
      selected = selected | (payload[source*PAYLOAD_WIDTH +: PAYLOAD_WIDTH] & {PAYLOAD_WIDTH{grant[source]}});
    end
  end

  // Grant register
  // The payload is loaded every cycle and reads zero without a grant, which
  // saves the enable and keeps the outputs free of stale addresses.
  always @(posedge clk) begin
    if (reset) begin
      granted <= 1'b0;
    end else begin
      granted <= |request;
    end
  end

  always @(posedge clk) begin
    granted_payload <= selected;
  end

  // Checks
  one_grant: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    ((grant & (grant - 8'd1)) == 8'd0) && ((grant & ~request) == 8'd0) && ((|request) == (|grant)));

  sole_request_granted: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    ((request & (request - 8'd1)) == 8'd0) |-> (grant == request));

endmodule
