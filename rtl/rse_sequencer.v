// Column sequencer. For each column we run the copy together with the first
// counter clear, then for every digit a count sweep, the prefix sum and a
// scatter sweep, with a clear in front of every digit but the first. The read
// buffer swaps once the scatter writes of a digit have landed, and after the
// last column of a batch the permutation is streamed out. The slices' control
// inputs come from one register set per slice, so each can sit by its slice.

module rse_sequencer (
  input             clk,
  input             reset,

  input             column_valid,
  input      [12:0] column_rows,
  input      [1:0]  column_digits,
  input      [1:0]  column_flags,
  input             column_first,
  input             column_end,

  output reg        copy_start,
  input             copy_busy,
  output reg        prefix_start,
  input             prefix_busy,
  output reg        output_start,
  input             output_busy,

  input      [7:0]  lane_done,
  input             hub_idle,

  output reg [11:0] ctl_phase,
  output reg [3:0]  ctl_start,
  output reg [7:0]  ctl_digit,
  output reg [7:0]  ctl_digits,
  output reg [51:0] ctl_rows,
  output reg [3:0]  ctl_rbuf,
  output reg [3:0]  ctl_identity,
  output reg [7:0]  ctl_flags,

  output reg [11:0] last_row,
  output reg        read_buffer,
  output reg        write_buffer,
  output reg        sort_busy,
  output reg        streaming,
  output reg [19:0] last_cycles
);

  localparam PHASE_IDLE = 3'd0;
  localparam PHASE_CLEAR = 3'd1;
  localparam PHASE_COUNT = 3'd2;
  localparam PHASE_PREFIX = 3'd3;
  localparam PHASE_SCATTER = 3'd4;
  localparam PHASE_OUTPUT = 3'd5;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_COPY = 3'd1;
  localparam STATE_CLEAR = 3'd2;
  localparam STATE_COUNT = 3'd3;
  localparam STATE_PREFIX = 3'd4;
  localparam STATE_SCATTER = 3'd5;
  localparam STATE_OUTPUT = 3'd6;

  // ctl_done is undefined for six cycles after ctl_start at the slice edge.
  // Our start reaches the edge one cycle late, ctl_done comes back through a
  // register and the hold count restarts a cycle after the start pulse, so
  // the lane status is trusted from nine cycles after the pulse.
  localparam SETTLE = 4'd8;
  localparam QUIET = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  phase;
  reg         start_pulse;
  reg  [12:0] rows;
  reg  [1:0]  digit;
  reg  [1:0]  digits;
  reg  [1:0]  flags;
  reg         end_of_batch;
  reg         identity;
  reg  [3:0]  hold;
  reg  [2:0]  quiet;
  reg  [7:0]  done_seen;
  reg         idle_seen;
  reg         counting;
  reg  [19:0] column_cycles;

  wire        settled;
  wire        lanes_done;
  wire        drained;
  wire        last_digit;

  integer slice;

  assign settled = (hold >= SETTLE) & ~start_pulse;
  assign lanes_done = settled & (&done_seen);
  assign drained = lanes_done & idle_seen & (quiet == QUIET);
  assign last_digit = digit == digits;

  // Lane and hub status
  always @(posedge clk) begin
    done_seen <= lane_done;
    idle_seen <= hub_idle;
  end

  always @(posedge clk) begin
    if (reset | start_pulse) begin
      hold <= 4'd0;
    end else if (!settled) begin
      hold <= hold + 4'd1;
    end
  end

  // Scatter writes have landed once the lanes and hub stay quiet this long
  always @(posedge clk) begin
    if (reset | start_pulse | ~lanes_done | ~idle_seen) begin
      quiet <= 3'd0;
    end else if (quiet != QUIET) begin
      quiet <= quiet + 3'd1;
    end
  end

  // Column state
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      phase <= PHASE_IDLE;
      start_pulse <= 1'b0;
      copy_start <= 1'b0;
      prefix_start <= 1'b0;
      output_start <= 1'b0;
      digit <= 2'd0;
      digits <= 2'd0;
      flags <= 2'd0;
      rows <= 13'd0;
      last_row <= 12'd0;
      end_of_batch <= 1'b0;
      identity <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      copy_start <= 1'b0;
      prefix_start <= 1'b0;
      output_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (column_valid) begin
            state <= STATE_COPY;
            phase <= PHASE_CLEAR;
            start_pulse <= 1'b1;
            copy_start <= 1'b1;
            digit <= 2'd0;
            digits <= column_digits;
            flags <= column_flags;
            rows <= column_rows;
            last_row <= column_rows[11:0] - 12'd1;
            end_of_batch <= column_end;
            identity <= column_first;
            if (column_first) begin
              read_buffer <= 1'b0;
            end
          end
        end

        STATE_COPY: begin
          if (lanes_done & ~copy_busy) begin
            state <= STATE_COUNT;
            phase <= PHASE_COUNT;
            start_pulse <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          if (lanes_done) begin
            state <= STATE_COUNT;
            phase <= PHASE_COUNT;
            start_pulse <= 1'b1;
          end
        end

        STATE_COUNT: begin
          if (lanes_done) begin
            state <= STATE_PREFIX;
            phase <= PHASE_PREFIX;
            start_pulse <= 1'b1;
          end
        end

        // Start the prefix once the slices hold the prefix phase
        STATE_PREFIX: begin
          if (hold == 4'd1) begin
            prefix_start <= 1'b1;
          end
          if (settled & ~prefix_busy) begin
            state <= STATE_SCATTER;
            phase <= PHASE_SCATTER;
            start_pulse <= 1'b1;
          end
        end

        STATE_SCATTER: begin
          if (drained) begin
            read_buffer <= ~read_buffer;
            start_pulse <= 1'b1;
            if (!last_digit) begin
              state <= STATE_CLEAR;
              phase <= PHASE_CLEAR;
              digit <= digit + 2'd1;
              identity <= 1'b0;
            end else if (end_of_batch) begin
              state <= STATE_OUTPUT;
              phase <= PHASE_OUTPUT;
            end else begin
              state <= STATE_IDLE;
              phase <= PHASE_IDLE;
            end
          end
        end

        STATE_OUTPUT: begin
          if (hold == 4'd1) begin
            output_start <= 1'b1;
          end
          if (settled & ~output_busy) begin
            state <= STATE_IDLE;
            phase <= PHASE_IDLE;
            start_pulse <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Column cycles
  always @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      column_cycles <= 20'd0;
      last_cycles <= 20'd0;
    end else if (state == STATE_IDLE) begin
      counting <= column_valid;
      column_cycles <= 20'd0;
    end else if (counting) begin
      if (state == STATE_SCATTER && drained && last_digit) begin
        counting <= 1'b0;
        last_cycles <= column_cycles;
      end
      if (column_cycles != 20'hfffff) begin
        column_cycles <= column_cycles + 20'd1;
      end
    end
  end

  // Engine state
  always @(posedge clk) begin
    if (reset) begin
      sort_busy <= 1'b0;
      streaming <= 1'b0;
      write_buffer <= 1'b1;
    end else begin
      sort_busy <= state != STATE_IDLE;
      streaming <= state == STATE_OUTPUT;
      write_buffer <= ~read_buffer;
    end
  end

  // Slice control registers
  always @(posedge clk) begin
    if (reset) begin
      ctl_phase <= 12'd0;
      ctl_start <= 4'd0;
      ctl_digit <= 8'd0;
      ctl_digits <= 8'd0;
      ctl_rows <= 52'd0;
      ctl_rbuf <= 4'd0;
      ctl_identity <= 4'd0;
      ctl_flags <= 8'd0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        ctl_phase[3 * slice +: 3] <= phase;
        ctl_start[slice] <= start_pulse & (phase != PHASE_IDLE);
        ctl_digit[2 * slice +: 2] <= digit;
        ctl_digits[2 * slice +: 2] <= digits;
        ctl_rows[13 * slice +: 13] <= rows;
        ctl_rbuf[slice] <= read_buffer;
        ctl_identity[slice] <= identity;
        ctl_flags[2 * slice +: 2] <= flags;
      end
    end
  end

endmodule
