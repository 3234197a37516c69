// Digit selection at the head of the in-flight buffer
module rse_digit_extract (
    input  wire [31:0] key,
    input  wire [1:0]  digit_index,
    // Kept as ports, unread for now, because the descending and signed
    // change inverts the digit here using the flags and the digit count.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  digit_count,
    input  wire [1:0]  flags,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [7:0]  digit
);

    always @(*) begin
        case (digit_index)
            2'd0: digit = key[7:0];
            2'd1: digit = key[15:8];
            2'd2: digit = key[23:16];
            default: digit = key[31:24];
        endcase
    end

endmodule
