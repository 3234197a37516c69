// Crossbar hub between the eight lanes and the slices' key banks and
// permutation macros. Each lane has a request queue and a scatter queue that
// offer only their heads, and one round-robin arbiter per bank or macro picks
// one head a cycle and pops it in the same cycle. Bank latency is fixed, so
// the granted lane number rides a delay line to the steering beside each
// slice, and keys come back to every lane in issue order without arbitration.
module rse_hub (
  input          clk,
  input          reset,
  input  [7:0]   req_valid,
  input  [95:0]  req_row,
  output [7:0]   req_credit,
  output [15:0]  bank_en,
  output [127:0] bank_addr,
  input  [511:0] slice_rdata,
  output [7:0]   ret_valid,
  output [255:0] ret_key,
  input  [7:0]   sct_valid,
  input  [95:0]  sct_pos,
  input  [95:0]  sct_row,
  output [7:0]   sct_credit,
  input          write_buffer,
  output [31:0]  pb_valid,
  output [255:0] pb_addr,
  output [383:0] pb_row,
  output         idle
);

  // Checks armed by the first reset
  // A random power-up state is no state of the hub, so the assertions wait until
  // reset has acted once. The flag drives nothing and synthesis removes it.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  genvar lane;
  genvar bank;
  genvar slice;
  genvar macro;

  // Request queues
  wire [7:0]   request_valid;
  wire [63:0]  request_word;
  wire [127:0] request_bank;
  wire [127:0] bank_grant;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_request
      wire [11:0] row  = req_row[12*lane +: 12];
      wire [3:0]  hash = row[3:0] ^ row[11:8];

      wire [15:0] lane_grant;
      for (bank = 0; bank < 16; bank = bank + 1) begin : g_grant
        assign lane_grant[bank] = bank_grant[8*bank + lane];
      end

      rse_hub_queue #(
        .DATA_WIDTH  (8),
        .INDEX_WIDTH (4)
      ) u_request_queue (
        .clk          (clk),
        .reset        (reset),
        .write        (req_valid[lane]),
        .write_data   (row[11:4]),
        .write_target (hash),
        .pop          (|lane_grant),
        .head_data    (request_word[8*lane +: 8]),
        .head_request (request_bank[16*lane +: 16]),
        .head_valid   (request_valid[lane]),
        .credit       (req_credit[lane])
      );

      lane_granted_once: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        (lane_grant & (lane_grant - 16'd1)) == 16'd0);
    end
  endgenerate

  // Bank arbiters and grant register
  wire [47:0] bank_lane;

  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      wire [7:0]  request;
      wire [87:0] payload;

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        localparam [2:0] LANE = lane;
        assign request[lane]           = request_bank[16*lane + bank];
        assign payload[11*lane +: 11]  = {LANE, request_word[8*lane +: 8]};
      end

      wire [10:0] granted_payload;

      rse_hub_arbiter #(
        .PAYLOAD_WIDTH (11)
      ) u_bank_arbiter (
        .clk             (clk),
        .reset           (reset),
        .request         (request),
        .payload         (payload),
        .grant           (bank_grant[8*bank +: 8]),
        .granted         (bank_en[bank]),
        .granted_payload (granted_payload)
      );

      assign bank_addr[8*bank +: 8] = granted_payload[7:0];
      assign bank_lane[3*bank +: 3] = granted_payload[10:8];
    end
  endgenerate

  // Return steering, one group beside each slice
  // Global bank h is key bank h[3:2] of slice h[1:0].
  wire [31:0]   steer_valid;
  wire [1023:0] steer_key;
  wire [3:0]    steer_busy;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_steer
      wire [3:0]  grant_valid;
      wire [11:0] grant_lane;

      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        assign grant_valid[bank]         = bank_en[4*bank + slice];
        assign grant_lane[3*bank +: 3]   = bank_lane[3*(4*bank + slice) +: 3];
      end

      rse_return_steer u_steer (
        .clk         (clk),
        .reset       (reset),
        .grant_valid (grant_valid),
        .grant_lane  (grant_lane),
        .rdata       (slice_rdata[128*slice +: 128]),
        .steer_valid (steer_valid[8*slice +: 8]),
        .steer_key   (steer_key[256*slice +: 256]),
        .busy        (steer_busy[slice])
      );
    end
  endgenerate

  // Return register, beside each lane
  reg [7:0]   return_valid;
  reg [255:0] return_key;

  always @(posedge clk) begin
    if (reset) begin
      return_valid <= 8'd0;
    end else begin
      return_valid <= steer_valid[7:0] | steer_valid[15:8] | steer_valid[23:16] | steer_valid[31:24];
    end
  end

  always @(posedge clk) begin
    return_key <= steer_key[255:0] | steer_key[511:256] | steer_key[767:512] | steer_key[1023:768];
  end

  assign ret_valid = return_valid;
  assign ret_key   = return_key;

  // Scatter queues
  // An entry keeps the word p[9:3] and the row. The macro number
  // {p[11:10], p[2:0] ^ p[7:5]} becomes the head's one-hot request. The XOR
  // spreads lanes that scatter a sorted column in lockstep over eight macros.
  wire [7:0]   scatter_valid;
  wire [151:0] scatter_data;
  wire [255:0] scatter_macro;
  wire [255:0] macro_grant;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_scatter
      wire [11:0] position = sct_pos[12*lane +: 12];
      wire [4:0]  target   = {position[11:10], position[2:0] ^ position[7:5]};

      wire [31:0] lane_grant;
      for (macro = 0; macro < 32; macro = macro + 1) begin : g_grant
        assign lane_grant[macro] = macro_grant[8*macro + lane];
      end

      rse_hub_queue #(
        .DATA_WIDTH  (19),
        .INDEX_WIDTH (5)
      ) u_scatter_queue (
        .clk          (clk),
        .reset        (reset),
        .write        (sct_valid[lane]),
        .write_data   ({position[9:3], sct_row[12*lane +: 12]}),
        .write_target (target),
        .pop          (|lane_grant),
        .head_data    (scatter_data[19*lane +: 19]),
        .head_request (scatter_macro[32*lane +: 32]),
        .head_valid   (scatter_valid[lane]),
        .credit       (sct_credit[lane])
      );

      lane_scattered_once: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        (lane_grant & (lane_grant - 32'd1)) == 32'd0);
    end
  endgenerate

  // Permutation macro arbiters and grant register
  generate
    for (macro = 0; macro < 32; macro = macro + 1) begin : g_macro
      wire [7:0]   request;
      wire [159:0] payload;

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        assign request[lane]          = scatter_macro[32*lane + macro];
        assign payload[20*lane +: 20] = {write_buffer, scatter_data[19*lane +: 19]};
      end

      wire [19:0] granted_payload;

      rse_hub_arbiter #(
        .PAYLOAD_WIDTH (20)
      ) u_perm_arbiter (
        .clk             (clk),
        .reset           (reset),
        .request         (request),
        .payload         (payload),
        .grant           (macro_grant[8*macro +: 8]),
        .granted         (pb_valid[macro]),
        .granted_payload (granted_payload)
      );

      assign pb_addr[8*macro +: 8]  = granted_payload[19:12];
      assign pb_row[12*macro +: 12] = granted_payload[11:0];
    end
  endgenerate

  // Idle
  // The input valids are included because a request on the ports is not yet
  // in a queue. The register makes idle lag the hub by one cycle.
  wire busy = (|req_valid)
            | (|sct_valid)
            | (|request_valid)
            | (|scatter_valid)
            | (|bank_en)
            | (|steer_busy)
            | (|return_valid)
            | (|pb_valid);

  reg idle_flag;

  always @(posedge clk) begin
    if (reset) begin
      idle_flag <= 1'b1;
    end else begin
      idle_flag <= !busy;
    end
  end

  assign idle = idle_flag;

endmodule
