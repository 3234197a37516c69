// Position reader of one lane. It walks the lane's positions in order and
// turns each into a row, either the position itself (identity) or the index
// read from the permutation macro that holds it. Reads queue in two request
// registers, so the grant only moves the queue and never decides whether a
// position is taken. Rows wait in a four-entry FIFO, and a position is taken
// only while a FIFO slot is free for it once every read under way has landed.
module rse_position_reader #(
    parameter [0:0] LANE = 1'b0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        active,
    input  wire [9:0]  rows,
    input  wire [1:0]  slice,
    input  wire        identity,
    input  wire        read_buffer,

    output reg         read_valid,
    output reg  [2:0]  read_macro,
    output reg  [7:0]  read_word,
    input  wire        read_grant,
    input  wire        return_valid,
    input  wire [11:0] return_row,

    output wire        row_valid,
    output wire [11:0] row,
    input  wire        row_pop,
    output wire        idle
);

    reg [9:0]  index;
    reg        next_valid;
    reg [2:0]  next_macro;
    reg [7:0]  next_word;
    reg [2:0]  slots;
    reg [11:0] fifo_row [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  fifo_count;

    // next position
    wire        more = active & (index != rows);
    wire        slot_free = (slots != 3'd4) | row_pop;
    wire        request_free = ~next_valid;
    wire        take = more & slot_free & (identity | request_free);
    wire [11:0] position = {slice, LANE, index[8:0]};

    always @(posedge clk) begin
        if (reset | start) begin
            index <= 10'd0;
            slots <= 3'd0;
        end
        else begin
            if (take) begin
                index <= index + 10'd1;
            end
            case ({take, row_pop})
                2'b10: slots <= slots + 3'd1;
                2'b01: slots <= slots - 3'd1;
                default: slots <= slots;
            endcase
        end
    end

    // permutation read requests
    // The macro of position p is p[2:0] ^ p[7:5], the same hash the hub
    // uses for scatter writes.
    wire       take_read = take & ~identity;
    wire       head_moves = ~read_valid | read_grant;
    wire [2:0] take_macro = index[2:0] ^ index[7:5];
    wire [7:0] take_word = {read_buffer, LANE, index[8:3]};

    always @(posedge clk) begin
        if (reset | start) begin
            read_valid <= 1'b0;
            next_valid <= 1'b0;
        end
        else if (head_moves) begin
            read_valid <= next_valid | take_read;
            next_valid <= 1'b0;
        end
        else if (take_read) begin
            next_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (head_moves) begin
            read_macro <= next_valid ? next_macro : take_macro;
            read_word <= next_valid ? next_word : take_word;
        end
    end

    always @(posedge clk) begin
        if (take_read) begin
            next_macro <= take_macro;
            next_word <= take_word;
        end
    end

    // row FIFO
    wire        push = (take & identity) | return_valid;
    wire [11:0] push_row = identity ? position : return_row;

    always @(posedge clk) begin
        if (push) begin
            fifo_row[write_pointer] <= push_row;
        end
    end

    always @(posedge clk) begin
        if (reset | start) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end
        else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (row_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            case ({push, row_pop})
                2'b10: fifo_count <= fifo_count + 3'd1;
                2'b01: fifo_count <= fifo_count - 3'd1;
                default: fifo_count <= fifo_count;
            endcase
        end
    end

    assign row_valid = fifo_count != 3'd0;
    assign row = fifo_row[read_pointer];
    assign idle = (index == rows) & (slots == 3'd0);

endmodule
