// Prefix sum over the eight lanes' bucket counters. We read counter word w
// (buckets 4w to 4w+3) of every lane in each cycle, take an exclusive scan of
// its 32 counts in bucket-major, lane-minor order, and add the base, which is
// the number of rows in all earlier words. The sum goes back into the same
// counter word as the lane's starting offset for the scatter sweep. Only the
// base register closes a loop, and it takes a single add per cycle.

module rse_prefix (
  input              clk,
  input              reset,
  input              start,
  output             busy,
  output reg [3:0]   count_read,
  output reg [23:0]  count_read_addr,
  input      [511:0] slice_rdata,
  output reg [3:0]   offset_write,
  output reg [23:0]  offset_write_addr,
  output     [511:0] offset_data
);

  // A lane owns at most 512 positions, so its counts fit in 10 bits.
  localparam COUNT = 10;
  localparam SUM = 13;

  reg           reading;
  reg  [5:0]    read_word;
  reg  [5:0]    word [0:5];
  reg  [5:0]    stage_valid;

  reg  [COUNT-1:0] count [0:7][0:3];
  wire [SUM-1:0]   extended [0:7][0:3];
  reg  [SUM-1:0]   low_scan [0:3][0:3];
  reg  [SUM-1:0]   high_scan [0:3][0:3];
  reg  [SUM-1:0]   lane_scan [1:7][0:3];
  reg  [SUM-1:0]   below [1:3];
  reg  [SUM-1:0]   word_total;
  reg  [SUM-1:0]   base;
  reg  [SUM-1:0]   offset [0:7][0:3];

  integer lane;
  integer bucket;
  integer stage;

  // Counter reads
  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_word <= 6'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_word <= 6'd0;
    end else if (reading) begin
      if (read_word == 6'd63) begin
        reading <= 1'b0;
      end
      read_word <= read_word + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      count_read <= 4'd0;
    end else begin
      count_read <= {4{reading}};
    end
  end

  always @(posedge clk) begin
    count_read_addr <= {4{read_word}};
  end

  // Stage valids
  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[4:0], count_read[0]};
    end
  end

  always @(posedge clk) begin
    word[0] <= count_read_addr[5:0];
    for (stage = 1; stage < 6; stage = stage + 1) begin
      word[stage] <= word[stage - 1];
    end
  end

  // Capture, lane L = 2s + j
  always @(posedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      for (bucket = 0; bucket < 4; bucket = bucket + 1) begin
        count[lane][bucket] <= slice_rdata[128 * (lane / 2) + 64 * (lane % 2) + 16 * bucket +: COUNT];
      end
    end
  end

  genvar extend_lane;
  genvar extend_bucket;
  generate
    for (extend_lane = 0; extend_lane < 8; extend_lane = extend_lane + 1) begin : g_extend_lane
      for (extend_bucket = 0; extend_bucket < 4; extend_bucket = extend_bucket + 1) begin : g_extend_bucket
        assign extended[extend_lane][extend_bucket] = {{(SUM - COUNT){1'b0}}, count[extend_lane][extend_bucket]};
      end
    end
  endgenerate

  // Scan within each half of the lanes
  always @(posedge clk) begin
    for (bucket = 0; bucket < 4; bucket = bucket + 1) begin
      low_scan[bucket][0] <= extended[0][bucket];
      low_scan[bucket][1] <= extended[0][bucket] + extended[1][bucket];
      low_scan[bucket][2] <= extended[0][bucket] + extended[1][bucket] + extended[2][bucket];
      low_scan[bucket][3] <= extended[0][bucket] + extended[1][bucket] + extended[2][bucket] + extended[3][bucket];
      high_scan[bucket][0] <= extended[4][bucket];
      high_scan[bucket][1] <= extended[4][bucket] + extended[5][bucket];
      high_scan[bucket][2] <= extended[4][bucket] + extended[5][bucket] + extended[6][bucket];
      high_scan[bucket][3] <= extended[4][bucket] + extended[5][bucket] + extended[6][bucket] + extended[7][bucket];
    end
  end

  // Exclusive scan over all eight lanes, and the smaller buckets of the word
  always @(posedge clk) begin
    for (bucket = 0; bucket < 4; bucket = bucket + 1) begin
      lane_scan[1][bucket] <= low_scan[bucket][0];
      lane_scan[2][bucket] <= low_scan[bucket][1];
      lane_scan[3][bucket] <= low_scan[bucket][2];
      lane_scan[4][bucket] <= low_scan[bucket][3];
      lane_scan[5][bucket] <= low_scan[bucket][3] + high_scan[bucket][0];
      lane_scan[6][bucket] <= low_scan[bucket][3] + high_scan[bucket][1];
      lane_scan[7][bucket] <= low_scan[bucket][3] + high_scan[bucket][2];
    end
    below[1] <= low_scan[0][3] + high_scan[0][3];
    below[2] <= low_scan[0][3] + high_scan[0][3] + low_scan[1][3] + high_scan[1][3];
    below[3] <= low_scan[0][3] + high_scan[0][3] + low_scan[1][3] + high_scan[1][3] + low_scan[2][3] + high_scan[2][3];
    word_total <= low_scan[0][3] + high_scan[0][3] + low_scan[1][3] + high_scan[1][3] +
                  low_scan[2][3] + high_scan[2][3] + low_scan[3][3] + high_scan[3][3];
  end

  // Base loop
  always @(posedge clk) begin
    if (reset | start) begin
      base <= {SUM{1'b0}};
    end else if (stage_valid[5]) begin
      base <= base + word_total;
    end
  end

  // Per-slice write registers
  // The last add feeds the registers beside each slice directly, which saves
  // a stage of 416 flops. The add is short enough to share the cycle with
  // the band crossing.
  always @(posedge clk) begin
    if (reset) begin
      offset_write <= 4'd0;
    end else begin
      offset_write <= {4{stage_valid[5]}};
    end
  end

  always @(posedge clk) begin
    offset_write_addr <= {4{word[5]}};
    offset[0][0] <= base;
    for (bucket = 1; bucket < 4; bucket = bucket + 1) begin
      offset[0][bucket] <= base + below[bucket];
    end
    for (lane = 1; lane < 8; lane = lane + 1) begin
      offset[lane][0] <= base + lane_scan[lane][0];
      for (bucket = 1; bucket < 4; bucket = bucket + 1) begin
        offset[lane][bucket] <= base + below[bucket] + lane_scan[lane][bucket];
      end
    end
  end

  genvar data_lane;
  genvar data_bucket;
  generate
    for (data_lane = 0; data_lane < 8; data_lane = data_lane + 1) begin : g_data_lane
      for (data_bucket = 0; data_bucket < 4; data_bucket = data_bucket + 1) begin : g_data_bucket
        assign offset_data[64 * data_lane + 16 * data_bucket +: 16] = {{(16 - SUM){1'b0}}, offset[data_lane][data_bucket]};
      end
    end
  endgenerate

  assign busy = reading | (|count_read) | (|stage_valid) | (|offset_write);

endmodule
