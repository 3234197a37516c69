// Return steering for the four key banks of one slice, placed beside that
// slice. The lane tag of each grant is delayed three cycles so that it meets
// the bank's read data, and each lane then takes the key of the bank whose
// tag names it. A lane has at most one grant per cycle, so at most one bank
// of the slice matches.
module rse_return_steer (
  input              clk,
  input              reset,
  input      [3:0]   grant_valid,
  input      [11:0]  grant_lane,
  input      [127:0] rdata,
  output reg [7:0]   steer_valid,
  output reg [255:0] steer_key,
  output             busy
);

  // Checks armed by the first reset
  // A random power-up state is no state of the hub, so the assertions wait until
  // reset has acted once. The flag drives nothing and synthesis removes it.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Tag delay line
  reg [3:0]  tag_valid [1:3];
  reg [11:0] tag_lane  [1:3];

  always @(posedge clk) begin
    if (reset) begin
      tag_valid[1] <= 4'd0;
      tag_valid[2] <= 4'd0;
      tag_valid[3] <= 4'd0;
    end else begin
      tag_valid[1] <= grant_valid;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  always @(posedge clk) begin
    tag_lane[1] <= grant_lane;
    tag_lane[2] <= tag_lane[1];
    tag_lane[3] <= tag_lane[2];
  end

  // Bank match per lane
  wire [3:0] match [0:7];

  genvar lane;
  genvar bank;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      localparam [2:0] LANE = lane;

      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        assign match[lane][bank] = tag_valid[3][bank] && (tag_lane[3][3*bank +: 3] == LANE);
      end

      wire [31:0] key = (rdata[31:0]   & {32{match[lane][0]}})
                      | (rdata[63:32]  & {32{match[lane][1]}})
                      | (rdata[95:64]  & {32{match[lane][2]}})
                      | (rdata[127:96] & {32{match[lane][3]}});

      // Steering register
      always @(posedge clk) begin
        if (reset) begin
          steer_valid[lane] <= 1'b0;
        end else begin
          steer_valid[lane] <= |match[lane];
        end
      end

      always @(posedge clk) begin
        steer_key[32*lane +: 32] <= key;
      end

      single_tag: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        (match[lane] & (match[lane] - 4'd1)) == 4'd0);
    end
  endgenerate

  assign busy = (|tag_valid[1]) | (|tag_valid[2]) | (|tag_valid[3]) | (|steer_valid);

endmodule
