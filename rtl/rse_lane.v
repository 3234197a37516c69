// One sort lane: position reader, gather issue, in-flight buffer, digit
// extraction, bucket counters and scatter issue. A sweep reads the lane's
// positions in order, gathers each row's key through the hub and counts or
// scatters the rows strictly in position order. Every ctl_start restarts the
// lane's pointers, while the request and scatter credits carry over.
module rse_lane #(
    parameter [0:0] LANE = 1'b0,
    parameter INFLIGHT = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        start,
    input  wire [2:0]  phase,
    input  wire [1:0]  digit_index,
    input  wire [1:0]  digit_count,
    input  wire [1:0]  flags,
    input  wire [12:0] row_count,
    input  wire [1:0]  slice,
    input  wire        read_buffer,
    input  wire        identity,
    output reg         done,

    output reg         request_valid,
    output reg  [11:0] request_row,
    input  wire        request_credit,
    input  wire        return_valid,
    input  wire [31:0] return_key,

    output wire        scatter_valid,
    output wire [11:0] scatter_position,
    output wire [11:0] scatter_row,
    input  wire        scatter_credit,

    output wire        perm_read_valid,
    output wire [2:0]  perm_read_macro,
    output wire [7:0]  perm_read_word,
    input  wire        perm_read_grant,
    input  wire        perm_return_valid,
    input  wire [11:0] perm_return_row,

    input  wire        prefix_read_enable,
    input  wire [5:0]  prefix_read_address,
    input  wire        prefix_write_enable,
    input  wire [5:0]  prefix_write_address,
    input  wire [63:0] prefix_write_data,
    output wire [63:0] counter_data
);

    localparam [2:0] PHASE_CLEAR = 3'd1;
    localparam [2:0] PHASE_COUNT = 3'd2;
    localparam [2:0] PHASE_SCATTER = 3'd4;

    reg        busy;
    reg        mode_clear;
    reg        mode_scatter;
    reg [9:0]  rows;
    reg [3:0]  request_credits;
    reg [3:0]  scatter_credits;

    wire       reader_idle;
    wire       row_valid;
    wire [11:0] row;
    wire       inflight_full;
    wire       inflight_empty;
    wire       retire;
    wire       head_valid;
    wire [11:0] head_row;
    wire [31:0] head_key;
    wire [7:0] head_digit;
    wire       counter_empty;
    wire       issue;

    // lane row count, clamp(n - 1024 s - 512 j, 0, 512)
    wire [13:0] remaining = {1'b0, row_count} - {2'b00, slice, LANE, 9'd0};

    always @(posedge clk) begin
        if (remaining[13]) begin
            rows <= 10'd0;
        end
        else if (remaining[12:9] != 4'd0) begin
            rows <= 10'd512;
        end
        else begin
            rows <= {1'b0, remaining[8:0]};
        end
    end

    // phase control
    wire sweep = busy & ~mode_clear;
    wire finished = mode_clear ? counter_empty : (reader_idle & inflight_empty & counter_empty);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            mode_clear <= 1'b0;
            mode_scatter <= 1'b0;
        end
        else if (start) begin
            busy <= (phase == PHASE_CLEAR) | (phase == PHASE_COUNT) | (phase == PHASE_SCATTER);
            mode_clear <= phase == PHASE_CLEAR;
            mode_scatter <= phase == PHASE_SCATTER;
        end
        else if (finished) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done <= 1'b1;
        end
        else if (start) begin
            done <= 1'b0;
        end
        else begin
            done <= ~busy | finished;
        end
    end

    // position reader
    rse_position_reader #(
        .LANE (LANE)
    ) u_reader (
        .clk          (clk),
        .reset        (reset),
        .start        (start),
        .active       (sweep),
        .rows         (rows),
        .slice        (slice),
        .identity     (identity),
        .read_buffer  (read_buffer),
        .read_valid   (perm_read_valid),
        .read_macro   (perm_read_macro),
        .read_word    (perm_read_word),
        .read_grant   (perm_read_grant),
        .return_valid (perm_return_valid),
        .return_row   (perm_return_row),
        .row_valid    (row_valid),
        .row          (row),
        .row_pop      (issue),
        .idle         (reader_idle)
    );

    // gather issue
    assign issue = sweep & row_valid & (request_credits != 4'd0) & ~inflight_full;

    always @(posedge clk) begin
        if (reset) begin
            request_credits <= 4'd8;
        end
        else begin
            case ({request_credit, issue})
                2'b10: request_credits <= request_credits + 4'd1;
                2'b01: request_credits <= request_credits - 4'd1;
                default: request_credits <= request_credits;
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset | start) begin
            request_valid <= 1'b0;
        end
        else begin
            request_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            request_row <= row;
        end
    end

    // in-flight buffer
    wire retire_allowed = sweep & (~mode_scatter | (scatter_credits != 4'd0));

    rse_inflight #(
        .INFLIGHT (INFLIGHT)
    ) u_inflight (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .start          (start),
        .issue          (issue),
        .full           (inflight_full),
        .allocate_valid (request_valid),
        .allocate_row   (request_row),
        .fill_valid     (return_valid),
        .fill_key       (return_key),
        .retire_allowed (retire_allowed),
        .retire         (retire),
        .head_valid     (head_valid),
        .head_row       (head_row),
        .head_key       (head_key),
        .empty          (inflight_empty)
    );

    // Scatter credits are spent at retire, not at the output, so the rows
    // already in the counter pipeline always have a credit waiting.
    always @(posedge clk) begin
        if (reset) begin
            scatter_credits <= 4'd8;
        end
        else begin
            case ({scatter_credit, retire & mode_scatter})
                2'b10: scatter_credits <= scatter_credits + 4'd1;
                2'b01: scatter_credits <= scatter_credits - 4'd1;
                default: scatter_credits <= scatter_credits;
            endcase
        end
    end

    // digit extraction
    rse_digit_extract u_digit (
        .key         (head_key),
        .digit_index (digit_index),
        .digit_count (digit_count),
        .flags       (flags),
        .digit       (head_digit)
    );

    // bucket counters
    wire        unit_read_enable;
    wire [5:0]  unit_read_address;
    wire        unit_write_enable;
    wire [5:0]  unit_write_address;
    wire [63:0] unit_write_data;

    rse_counter_unit u_counter (
        .clk                   (clk),
        .reset                 (reset),
        .start                 (start),
        .clear                 (phase == PHASE_CLEAR),
        .scatter               (mode_scatter),
        .update_valid          (head_valid),
        .update_digit          (head_digit),
        .update_row            (head_row),
        .counter_read_enable   (unit_read_enable),
        .counter_read_address  (unit_read_address),
        .counter_read_data     (counter_data),
        .counter_write_enable  (unit_write_enable),
        .counter_write_address (unit_write_address),
        .counter_write_data    (unit_write_data),
        .scatter_valid         (scatter_valid),
        .scatter_position      (scatter_position),
        .scatter_row           (scatter_row),
        .empty                 (counter_empty)
    );

    // The prefix sum owns the macro ports only in its own phase, when the
    // counter pipeline is idle, so its enables can select the port directly.
    rse_rf_64x64 u_counters (
        .clk           (clk),
        .write_enable  (prefix_write_enable | unit_write_enable),
        .write_address (prefix_write_enable ? prefix_write_address : unit_write_address),
        .write_data    (prefix_write_enable ? prefix_write_data : unit_write_data),
        .read_enable   (prefix_read_enable | unit_read_enable),
        .read_address  (prefix_read_enable ? prefix_read_address : unit_read_address),
        .read_data     (counter_data)
    );

endmodule
