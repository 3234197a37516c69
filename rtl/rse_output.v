// Permutation output stream. Beat k holds positions 8k to 8k+7, which sit in
// word k[6:0] of the eight permutation macros of slice k[8:7], so one readout
// of one slice gives one beat. Reads are issued only while the eight-beat
// queue at the east edge has room for every read in flight, and the beat
// register in front of perm_data holds each beat until it is taken.

module rse_output (
  input              clk,
  input              reset,
  input              start,
  input      [11:0]  last_row,
  input              read_buffer,
  output reg         busy,
  output reg [3:0]   read_enable,
  output reg [31:0]  read_addr,
  input      [511:0] slice_rdata,
  output reg         perm_valid,
  input              perm_ready,
  output     [127:0] perm_data,
  output reg         perm_last
);

  localparam DEPTH = 8;

  reg  [8:0]  last_beat;
  reg  [2:0]  last_position;
  wire [7:0]  keep;
  reg         issuing;
  reg  [8:0]  next_beat;
  reg  [3:0]  reserved;
  wire        issue;
  wire        pop;

  reg         issue_valid;
  reg  [8:0]  issue_beat;
  reg         issue_last;

  reg  [3:0]  track_valid;
  reg  [1:0]  track_slice [0:3];
  reg         track_last [0:3];

  reg         middle_valid;
  reg         middle_last;
  reg  [95:0] middle_data;
  wire [95:0] masked_data;

  reg  [96:0] queue [0:DEPTH-1];
  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  queue_count;

  reg  [95:0] beat_data;

  integer stage;
  integer slice;

  // Read issue
  assign issue = issuing & (reserved < DEPTH);

  always @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      next_beat <= 9'd0;
      last_beat <= 9'd0;
      last_position <= 3'd0;
    end else if (start) begin
      issuing <= 1'b1;
      next_beat <= 9'd0;
      last_beat <= last_row[11:3];
      last_position <= last_row[2:0];
    end else if (issue) begin
      if (next_beat == last_beat) begin
        issuing <= 1'b0;
      end
      next_beat <= next_beat + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      reserved <= 4'd0;
    end else if (issue & ~pop) begin
      reserved <= reserved + 4'd1;
    end else if (pop & ~issue) begin
      reserved <= reserved - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always @(posedge clk) begin
    issue_beat <= next_beat;
    issue_last <= next_beat == last_beat;
  end

  // Per-slice readout registers
  always @(posedge clk) begin
    if (reset) begin
      read_enable <= 4'd0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        read_enable[slice] <= issue_valid & (issue_beat[8:7] == slice[1:0]);
      end
    end
  end

  always @(posedge clk) begin
    read_addr <= {4{read_buffer, issue_beat[6:0]}};
  end

  // Wait for the slice
  always @(posedge clk) begin
    if (reset) begin
      track_valid <= 4'd0;
    end else begin
      track_valid <= {track_valid[2:0], issue_valid};
    end
  end

  always @(posedge clk) begin
    track_slice[0] <= issue_beat[8:7];
    track_last[0] <= issue_last;
    for (stage = 1; stage < 4; stage = stage + 1) begin
      track_slice[stage] <= track_slice[stage - 1];
      track_last[stage] <= track_last[stage - 1];
    end
  end

  // Capture in the middle of the band
  always @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= track_valid[3];
    end
  end

  always @(posedge clk) begin
    middle_last <= track_last[3];
    middle_data <= slice_rdata[128 * track_slice[3] +: 96];
  end

  // Zero the positions at or above n
  assign keep = ~(8'hfe << last_position);

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_mask
      assign masked_data[12 * position +: 12] = (middle_last & ~keep[position]) ?
                                                12'd0 :
                                                middle_data[12 * position +: 12];
    end
  endgenerate

  // Beat queue
  assign pop = (queue_count != 4'd0) & (~perm_valid | perm_ready);

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (middle_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (middle_valid & ~pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (pop & ~middle_valid) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (middle_valid) begin
      queue[write_pointer] <= {middle_last, masked_data};
    end
  end

  // Beat register
  always @(posedge clk) begin
    if (reset) begin
      perm_valid <= 1'b0;
    end else if (pop) begin
      perm_valid <= 1'b1;
    end else if (perm_ready) begin
      perm_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      perm_last <= 1'b0;
    end else if (pop) begin
      perm_last <= queue[read_pointer][96];
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      beat_data <= queue[read_pointer][95:0];
    end
  end

  generate
    for (position = 0; position < 8; position = position + 1) begin : g_index
      assign perm_data[16 * position +: 16] = {4'd0, beat_data[12 * position +: 12]};
    end
  endgenerate

  // Stream state
  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (perm_valid & perm_ready & perm_last) begin
      busy <= 1'b0;
    end
  end

endmodule
