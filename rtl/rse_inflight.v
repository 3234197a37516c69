// In-flight buffer of one lane, a circular buffer of INFLIGHT entries. An
// entry is reserved when a gather request issues, takes the row from the
// issue register a cycle later, and takes the key when its return lands.
// Returns come back in issue order, so the fill pointer follows the allocate
// pointer and a count of filled entries tells whether the head can retire.
// The head retires into a register, which keeps the wide entry multiplexer
// away from the digit path.
module rse_inflight #(
    parameter INFLIGHT = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        start,

    input  wire        issue,
    output wire        full,
    input  wire        allocate_valid,
    input  wire [11:0] allocate_row,

    input  wire        fill_valid,
    input  wire [31:0] fill_key,

    input  wire        retire_allowed,
    output wire        retire,
    output reg         head_valid,
    output reg  [11:0] head_row,
    output reg  [31:0] head_key,
    output wire        empty
);

    // INFLIGHT ranges from 16 to 48
    localparam POINTER_BITS = (INFLIGHT <= 16) ? 4 : ((INFLIGHT <= 32) ? 5 : 6);
    localparam COUNT_BITS = (INFLIGHT < 32) ? 5 : 6;
    localparam [POINTER_BITS-1:0] LAST = INFLIGHT[POINTER_BITS-1:0] - 1'b1;
    localparam [COUNT_BITS-1:0] CAPACITY = INFLIGHT[COUNT_BITS-1:0];

    reg  [POINTER_BITS-1:0] allocate_pointer;
    reg  [POINTER_BITS-1:0] fill_pointer;
    reg  [INFLIGHT-1:0]     retire_select;
    reg  [COUNT_BITS-1:0]   used;
    reg  [COUNT_BITS-1:0]   ready;
    wire [11:0]             entry_row [0:INFLIGHT-1];
    wire [31:0]             entry_key [0:INFLIGHT-1];

    // entries
    genvar e;
    generate
        for (e = 0; e < INFLIGHT; e = e + 1) begin : entry
            localparam [POINTER_BITS-1:0] INDEX = e;

            wire row_load = allocate_valid & (allocate_pointer == INDEX);
            wire key_load = fill_valid & (fill_pointer == INDEX);
            wire row_clock;
            wire key_clock;
            reg  [11:0] row;
            reg  [31:0] key;

            rse_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_load),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            rse_clock_gate u_key_gate (
                .clk         (clk),
                .enable      (key_load),
                .test_enable (scan_en),
                .gated_clk   (key_clock)
            );

            always @(posedge row_clock) begin
                row <= allocate_row;
            end

            always @(posedge key_clock) begin
                key <= fill_key;
            end

            assign entry_row[e] = row;
            assign entry_key[e] = key;
        end
    endgenerate

    // pointers and occupancy
    assign full = used == CAPACITY;
    assign retire = retire_allowed & (ready != {COUNT_BITS{1'b0}});

    always @(posedge clk) begin
        if (reset | start) begin
            allocate_pointer <= {POINTER_BITS{1'b0}};
            fill_pointer <= {POINTER_BITS{1'b0}};
        end
        else begin
            if (allocate_valid) begin
                allocate_pointer <= (allocate_pointer == LAST) ? {POINTER_BITS{1'b0}} : allocate_pointer + 1'b1;
            end
            if (fill_valid) begin
                fill_pointer <= (fill_pointer == LAST) ? {POINTER_BITS{1'b0}} : fill_pointer + 1'b1;
            end
        end
    end

    // The head pointer is one-hot because it selects the head multiplexer,
    // the widest and latest path of the buffer.
    always @(posedge clk) begin
        if (reset | start) begin
            retire_select <= {{(INFLIGHT-1){1'b0}}, 1'b1};
        end
        else if (retire) begin
            retire_select <= {retire_select[INFLIGHT-2:0], retire_select[INFLIGHT-1]};
        end
    end

    // Both counts take their late enables (issue, retire) as the last select
    wire [COUNT_BITS-1:0] used_up = used + 1'b1;
    wire [COUNT_BITS-1:0] used_down = used - 1'b1;
    wire [COUNT_BITS-1:0] ready_up = ready + 1'b1;
    wire [COUNT_BITS-1:0] ready_down = ready - 1'b1;

    always @(posedge clk) begin
        if (reset | start) begin
            used <= {COUNT_BITS{1'b0}};
            ready <= {COUNT_BITS{1'b0}};
        end
        else begin
            case ({issue, retire})
                2'b10: used <= used_up;
                2'b01: used <= used_down;
                default: used <= used;
            endcase
            case ({fill_valid, retire})
                2'b10: ready <= ready_up;
                2'b01: ready <= ready_down;
                default: ready <= ready;
            endcase
        end
    end

    // head register
    reg [11:0] select_row;
    reg [31:0] select_key;
    integer i;

    always @(*) begin
        select_row = 12'd0;
        select_key = 32'd0;
        for (i = 0; i < INFLIGHT; i = i + 1) begin
            select_row = select_row | (entry_row[i] & {12{retire_select[i]}});
            select_key = select_key | (entry_key[i] & {32{retire_select[i]}});
        end
    end

    always @(posedge clk) begin
        if (reset | start) begin
            head_valid <= 1'b0;
        end
        else begin
            head_valid <= retire;
        end
    end

    always @(posedge clk) begin
        if (retire) begin
            head_row <= select_row;
            head_key <= select_key;
        end
    end

    assign empty = (used == {COUNT_BITS{1'b0}}) & ~head_valid;

endmodule
