// Bucket counter pipeline of one lane, taking one update every cycle. R0
// holds the digit and reads the counter word, R1 receives the word, adds one
// to the bucket's field and hands the new word to R2, which writes it back.
// The read of an update can miss the write still in R2 and the write that
// lands on the same edge as the read (now in R3), so R1 takes the word from
// R2 or R3 when the word address matches. In the scatter sweep the old count
// is the row's target position. In the clear phase all 64 words are zeroed.
module rse_counter_unit (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        clear,
    input  wire        scatter,

    input  wire        update_valid,
    input  wire [7:0]  update_digit,
    input  wire [11:0] update_row,

    output wire        counter_read_enable,
    output wire [5:0]  counter_read_address,
    input  wire [63:0] counter_read_data,
    output wire        counter_write_enable,
    output wire [5:0]  counter_write_address,
    output wire [63:0] counter_write_data,

    output reg         scatter_valid,
    output reg  [11:0] scatter_position,
    output reg  [11:0] scatter_row,
    output wire        empty
);

    reg        r0_valid;
    reg [7:0]  r0_digit;
    reg [11:0] r0_row;
    reg        r1_valid;
    reg [7:0]  r1_digit;
    reg [11:0] r1_row;
    reg        r1_bypass_r2;
    reg        r1_bypass_r3;
    reg        r2_valid;
    reg [5:0]  r2_address;
    reg [63:0] r2_word;
    reg [63:0] r3_word;
    reg        clearing;
    reg [5:0]  clear_address;

    // R0
    always @(posedge clk) begin
        if (reset | start) begin
            r0_valid <= 1'b0;
        end
        else begin
            r0_valid <= update_valid;
        end
    end

    always @(posedge clk) begin
        if (update_valid) begin
            r0_digit <= update_digit;
            r0_row <= update_row;
        end
    end

    assign counter_read_enable = r0_valid;
    assign counter_read_address = r0_digit[7:2];

    // Compare against R1 and R2 here, a cycle early, because by the time the
    // update reaches R1 those two have moved on to R2 and R3.
    wire hits_r1 = r0_valid & r1_valid & (r0_digit[7:2] == r1_digit[7:2]);
    wire hits_r2 = r0_valid & r2_valid & (r0_digit[7:2] == r2_address);

    // R1
    always @(posedge clk) begin
        if (reset | start) begin
            r1_valid <= 1'b0;
            r1_bypass_r2 <= 1'b0;
            r1_bypass_r3 <= 1'b0;
        end
        else begin
            r1_valid <= r0_valid;
            r1_bypass_r2 <= hits_r1;
            r1_bypass_r3 <= hits_r2;
        end
    end

    always @(posedge clk) begin
        if (r0_valid) begin
            r1_digit <= r0_digit;
            r1_row <= r0_row;
        end
    end

    wire [63:0] word = r1_bypass_r2 ? r2_word : (r1_bypass_r3 ? r3_word : counter_read_data);

    reg [15:0] count;

    always @(*) begin
        case (r1_digit[1:0])
            2'd0: count = word[15:0];
            2'd1: count = word[31:16];
            2'd2: count = word[47:32];
            default: count = word[63:48];
        endcase
    end

    wire [15:0] count_next = count + 16'd1;

    wire [63:0] word_next = {
        (r1_digit[1:0] == 2'd3) ? count_next : word[63:48],
        (r1_digit[1:0] == 2'd2) ? count_next : word[47:32],
        (r1_digit[1:0] == 2'd1) ? count_next : word[31:16],
        (r1_digit[1:0] == 2'd0) ? count_next : word[15:0]
    };

    // clear sequence
    always @(posedge clk) begin
        if (reset) begin
            clearing <= 1'b0;
            clear_address <= 6'd0;
        end
        else if (start) begin
            clearing <= clear;
            clear_address <= 6'd0;
        end
        else if (clearing) begin
            clearing <= clear_address != 6'd63;
            clear_address <= clear_address + 6'd1;
        end
    end

    // R2 and R3
    always @(posedge clk) begin
        if (reset | start) begin
            r2_valid <= 1'b0;
        end
        else begin
            r2_valid <= r1_valid | clearing;
        end
    end

    always @(posedge clk) begin
        if (clearing) begin
            r2_address <= clear_address;
            r2_word <= 64'd0;
        end
        else if (r1_valid) begin
            r2_address <= r1_digit[7:2];
            r2_word <= word_next;
        end
    end

    always @(posedge clk) begin
        if (r2_valid) begin
            r3_word <= r2_word;
        end
    end

    assign counter_write_enable = r2_valid;
    assign counter_write_address = r2_address;
    assign counter_write_data = r2_word;

    // scatter output
    always @(posedge clk) begin
        if (reset | start) begin
            scatter_valid <= 1'b0;
        end
        else begin
            scatter_valid <= r1_valid & scatter;
        end
    end

    always @(posedge clk) begin
        if (r1_valid & scatter) begin
            scatter_position <= count[11:0];
            scatter_row <= r1_row;
        end
    end

    assign empty = ~r0_valid & ~r1_valid & ~r2_valid & ~scatter_valid & ~clearing;

endmodule
