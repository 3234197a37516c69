// One permutation macro and the arbitration of its single port. A scatter
// write from the hub always wins, then the readout of the output phase, then
// the position reads of the two lanes. When both lanes want the macro in the
// same cycle the one that lost last time goes first, and the loser keeps its
// request for the next cycle. Read data is registered once and returned with
// a tag naming the lane that asked.
module rse_perm_port (
    input  wire        clk,
    input  wire        reset,

    input  wire        write_valid,
    input  wire [7:0]  write_address,
    input  wire [11:0] write_row,

    input  wire        readout_valid,
    input  wire [7:0]  readout_address,
    output wire [11:0] readout_row,

    input  wire        lane0_request,
    input  wire [7:0]  lane0_address,
    output wire        lane0_grant,
    input  wire        lane1_request,
    input  wire [7:0]  lane1_address,
    output wire        lane1_grant,

    output reg         lane0_return,
    output reg         lane1_return,
    output reg  [11:0] return_row
);

    reg         prefer_lane1;
    reg         lane0_granted;
    reg         lane1_granted;

    // bits 31:12 are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // arbitration
    wire lanes_open = ~write_valid & ~readout_valid;
    wire conflict = lanes_open & lane0_request & lane1_request;

    assign lane0_grant = lanes_open & lane0_request & (~lane1_request | ~prefer_lane1);
    assign lane1_grant = lanes_open & lane1_request & (~lane0_request | prefer_lane1);

    always @(posedge clk) begin
        if (reset) begin
            prefer_lane1 <= 1'b0;
        end
        else if (conflict) begin
            prefer_lane1 <= ~prefer_lane1;
        end
    end

    // macro pins
    wire       macro_enable = write_valid | readout_valid | lane0_grant | lane1_grant;
    wire [7:0] lane_address = lane1_grant ? lane1_address : lane0_address;
    wire [7:0] macro_address = write_valid ? write_address : (readout_valid ? readout_address : lane_address);

    rse_sram_256x32 u_sram (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (write_valid),
        .address      (macro_address),
        .write_data   ({20'b0, write_row}),
        .read_data    (read_data)
    );

    assign readout_row = read_data[11:0];

    // return to the lane
    always @(posedge clk) begin
        if (reset) begin
            lane0_granted <= 1'b0;
            lane1_granted <= 1'b0;
            lane0_return <= 1'b0;
            lane1_return <= 1'b0;
        end
        else begin
            lane0_granted <= lane0_grant;
            lane1_granted <= lane1_grant;
            lane0_return <= lane0_granted;
            lane1_return <= lane1_granted;
        end
    end

    always @(posedge clk) begin
        if (lane0_granted | lane1_granted) begin
            return_row <= read_data[11:0];
        end
    end

endmodule
