// Column intake. We take commands from the queue head in order, decide from
// the batch state whether the command's column is sorted or dropped, and then
// consume exactly one column from the stream, up to its col_last. A sorted
// column is written into staging and offered to the sequencer once its framing
// is right. Beats are registered at the port and checked a cycle later. The
// decided command has left the queue, so holding tells the status copy that it
// still waits for its column.
module rse_intake (
  input          clk,
  input          reset,

  input          head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [21:0]  head_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output         head_pop,

  input          col_valid,
  output         col_ready,
  input  [127:0] col_data,
  input          col_last,

  output         write_valid,
  output [9:0]   write_beat,
  output         write_last,
  output [127:0] write_data,

  output         column_valid,
  output [12:0]  column_rows,
  output [1:0]   column_digits,
  output [1:0]   column_flags,
  output         column_first,
  output         column_end,
  input          column_taken,

  output         batch_open,
  output         discarding,
  output         holding,
  output         busy,
  output [14:0]  event_counts
);

  // Command fields
  wire [11:0] head_rows = head_word[11:0];
  wire [1:0]  head_digits = head_word[13:12];
  wire        head_start = head_word[16];
  wire        head_end = head_word[17];
  wire [1:0]  head_flags = head_word[21:20];

  reg         col_ready_reg;
  reg         beat_valid;
  reg         beat_last;
  reg [127:0] beat_data;

  reg         column_open;
  reg         column_sort;
  reg [9:0]   beat_index;
  reg [9:0]   beats_left;
  reg         at_last_beat;
  reg         staging_full;

  reg         batch_open_reg;
  reg         discarding_reg;
  reg [11:0]  batch_rows;

  reg [12:0]  current_rows;
  reg [1:0]   current_digits;
  reg [1:0]   current_flags;
  reg         current_first;
  reg         current_end;

  reg [12:0]  handover_rows;
  reg [1:0]   handover_digits;
  reg [1:0]   handover_flags;
  reg         handover_first;
  reg         handover_end;

  reg [2:0]   not_open_count;
  reg [2:0]   rows_changed_count;
  reg [2:0]   last_early_count;
  reg [2:0]   last_late_count;
  reg [2:0]   restarted_count;

  // Port registers
  wire accept = col_valid & col_ready_reg;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always @(posedge clk) begin
    beat_last <= col_last;
    beat_data <= col_data;
  end

  // Batch rules at the queue head
  wire decide = head_valid & ~column_open;
  wire same_rows = head_rows == batch_rows;
  wire decide_sort = head_start | (batch_open_reg & same_rows);
  wire not_open_event = decide & ~head_start & ~batch_open_reg & ~discarding_reg;
  wire rows_changed_event = decide & ~head_start & batch_open_reg & ~same_rows;
  wire restarted_event = decide & head_start & batch_open_reg;

  // Framing of a sorted column
  wire sort_beat = beat_valid & column_sort;
  wire column_done = beat_valid & beat_last;
  wire column_complete = sort_beat & beat_last & at_last_beat;
  wire last_early_event = sort_beat & beat_last & ~at_last_beat;
  wire last_late_event = sort_beat & ~beat_last & at_last_beat;
  wire abort = last_early_event | last_late_event;

  // Column state
  wire column_open_next = decide | (column_open & ~column_done);
  wire column_sort_next = decide ? decide_sort : column_sort & ~column_done & ~last_late_event;
  wire staging_full_next = column_complete | (staging_full & ~column_taken);

  always @(posedge clk) begin
    if (reset) begin
      column_open <= 1'b0;
      column_sort <= 1'b0;
      staging_full <= 1'b0;
    end else begin
      column_open <= column_open_next;
      column_sort <= column_sort_next;
      staging_full <= staging_full_next;
    end
  end

  // col_ready drops right after a col_last so that no beat of the next column
  // is taken before its command has been decided one cycle later.
  always @(posedge clk) begin
    if (reset) begin
      col_ready_reg <= 1'b0;
    end else begin
      col_ready_reg <= column_open_next & ~(column_sort_next & staging_full_next) & ~(accept & col_last);
    end
  end

  // Beat position
  always @(posedge clk) begin
    if (decide) begin
      beat_index <= 10'd0;
      beats_left <= head_rows[11:2];
      at_last_beat <= head_rows[11:2] == 10'd0;
    end else if (sort_beat) begin
      beat_index <= beat_index + 10'd1;
      beats_left <= beats_left - 10'd1;
      at_last_beat <= beats_left == 10'd1;
    end
  end

  // Batch state
  always @(posedge clk) begin
    if (reset) begin
      batch_open_reg <= 1'b0;
      discarding_reg <= 1'b0;
    end else if (decide) begin
      if (head_start) begin
        batch_open_reg <= 1'b1;
        discarding_reg <= 1'b0;
      end else if (rows_changed_event) begin
        batch_open_reg <= 1'b0;
        discarding_reg <= ~head_end;
      end else if (discarding_reg & head_end) begin
        discarding_reg <= 1'b0;
      end
    end else if (abort) begin
      batch_open_reg <= 1'b0;
      discarding_reg <= ~current_end;
    end else if (column_complete & current_end) begin
      batch_open_reg <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (decide & head_start) begin
      batch_rows <= head_rows;
    end
  end

  // Current command
  always @(posedge clk) begin
    if (decide) begin
      current_rows <= {1'b0, head_rows} + 13'd1;
      current_digits <= head_digits;
      current_flags <= head_flags;
      current_first <= head_start;
      current_end <= head_end;
    end
  end

  // Handover to the sequencer
  always @(posedge clk) begin
    if (column_complete) begin
      handover_rows <= current_rows;
      handover_digits <= current_digits;
      handover_flags <= current_flags;
      handover_first <= current_first;
      handover_end <= current_end;
    end
  end

  // Error events
  always @(posedge clk) begin
    if (reset) begin
      not_open_count <= 3'd0;
      rows_changed_count <= 3'd0;
      last_early_count <= 3'd0;
      last_late_count <= 3'd0;
      restarted_count <= 3'd0;
    end else begin
      not_open_count <= not_open_count + {2'd0, not_open_event};
      rows_changed_count <= rows_changed_count + {2'd0, rows_changed_event};
      last_early_count <= last_early_count + {2'd0, last_early_event};
      last_late_count <= last_late_count + {2'd0, last_late_event};
      restarted_count <= restarted_count + {2'd0, restarted_event};
    end
  end

  assign head_pop = decide;
  assign col_ready = col_ready_reg;

  assign write_valid = sort_beat;
  assign write_beat = beat_index;
  assign write_last = beat_last;
  assign write_data = beat_data;

  assign column_valid = staging_full;
  assign column_rows = handover_rows;
  assign column_digits = handover_digits;
  assign column_flags = handover_flags;
  assign column_first = handover_first;
  assign column_end = handover_end;

  assign batch_open = batch_open_reg;
  assign discarding = discarding_reg;
  assign holding = column_open;
  assign busy = column_open | staging_full;
  assign event_counts = {restarted_count, last_late_count, last_early_count, rows_changed_count, not_open_count};

endmodule
