// Sort slice: a quarter of the rows, with two lanes, four key banks, eight
// permutation macros and the lanes' counter macros. Every port is registered
// at the slice edge. Reads on kb_, cnt_ and out_ share the kb_rdata register,
// which is loaded from the macro outputs in the same cycle so that each read
// answers three cycles after it was presented. Position p sits in macro
// p[2:0] ^ p[7:5], so a readout passes three swap stages that put the eight
// positions of the beat back in order on the way to that register.
module rse_slice #(
    parameter INFLIGHT = 48
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out,

    input  wire [2:0]   ctl_phase,
    input  wire         ctl_start,
    input  wire [1:0]   ctl_digit,
    input  wire [1:0]   ctl_digits,
    input  wire [12:0]  ctl_rows,
    input  wire         ctl_rbuf,
    input  wire         ctl_identity,
    input  wire [1:0]   ctl_flags,
    input  wire [1:0]   ctl_slice,
    output reg  [1:0]   ctl_done,

    output wire [1:0]   req_valid,
    output wire [23:0]  req_row,
    input  wire [1:0]   req_credit,
    input  wire [1:0]   ret_valid,
    input  wire [63:0]  ret_key,

    output wire [1:0]   sct_valid,
    output wire [23:0]  sct_pos,
    output wire [23:0]  sct_row,
    input  wire [1:0]   sct_credit,

    input  wire [3:0]   kb_en,
    input  wire [3:0]   kb_we,
    input  wire [31:0]  kb_addr,
    input  wire [127:0] kb_wdata,
    output reg  [127:0] kb_rdata,

    input  wire         cnt_ren,
    input  wire [5:0]   cnt_raddr,
    input  wire         cnt_wen,
    input  wire [5:0]   cnt_waddr,

    input  wire         out_en,
    input  wire [7:0]   out_addr,

    input  wire [7:0]   pb_valid,
    input  wire [63:0]  pb_addr,
    input  wire [95:0]  pb_row
);

    localparam [2:0] PHASE_PREFIX = 3'd3;
    localparam [2:0] PHASE_OUTPUT = 3'd5;

    // Scan chains are stitched in layout, so scan_in has no reader until then
    assign scan_out = 4'b0000;

    // reset
    reg reset;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // control port registers
    reg [2:0]  ctl_phase_q;
    reg        ctl_start_q;
    reg [1:0]  ctl_digit_q;
    reg [1:0]  ctl_digits_q;
    reg [12:0] ctl_rows_q;
    reg        ctl_rbuf_q;
    reg        ctl_identity_q;
    reg [1:0]  ctl_flags_q;
    reg [1:0]  ctl_slice_q;

    always @(posedge clk) begin
        if (reset) begin
            ctl_phase_q <= 3'd0;
            ctl_start_q <= 1'b0;
        end
        else begin
            ctl_phase_q <= ctl_phase;
            ctl_start_q <= ctl_start;
        end
    end

    always @(posedge clk) begin
        ctl_digit_q <= ctl_digit;
        ctl_digits_q <= ctl_digits;
        ctl_rows_q <= ctl_rows;
        ctl_rbuf_q <= ctl_rbuf;
        ctl_identity_q <= ctl_identity;
        ctl_flags_q <= ctl_flags;
        ctl_slice_q <= ctl_slice;
    end

    // lane port registers
    reg [1:0]  req_credit_q;
    reg [1:0]  ret_valid_q;
    reg [63:0] ret_key_q;
    reg [1:0]  sct_credit_q;

    always @(posedge clk) begin
        if (reset) begin
            req_credit_q <= 2'b00;
            ret_valid_q <= 2'b00;
            sct_credit_q <= 2'b00;
        end
        else begin
            req_credit_q <= req_credit;
            ret_valid_q <= ret_valid;
            sct_credit_q <= sct_credit;
        end
    end

    always @(posedge clk) begin
        ret_key_q <= ret_key;
    end

    // memory port registers
    reg [3:0]   kb_en_q;
    reg [3:0]   kb_we_q;
    reg [31:0]  kb_addr_q;
    reg [127:0] kb_wdata_q;
    reg         cnt_ren_q;
    reg [5:0]   cnt_raddr_q;
    reg         cnt_wen_q;
    reg [5:0]   cnt_waddr_q;
    reg         out_en_q;
    reg [7:0]   out_addr_q;
    reg [7:0]   pb_valid_q;
    reg [63:0]  pb_addr_q;
    reg [95:0]  pb_row_q;

    always @(posedge clk) begin
        if (reset) begin
            kb_en_q <= 4'b0000;
            cnt_ren_q <= 1'b0;
            cnt_wen_q <= 1'b0;
            out_en_q <= 1'b0;
            pb_valid_q <= 8'b0;
        end
        else begin
            kb_en_q <= kb_en;
            cnt_ren_q <= cnt_ren;
            cnt_wen_q <= cnt_wen;
            out_en_q <= out_en;
            pb_valid_q <= pb_valid;
        end
    end

    always @(posedge clk) begin
        kb_we_q <= kb_we;
        kb_addr_q <= kb_addr;
        kb_wdata_q <= kb_wdata;
        cnt_raddr_q <= cnt_raddr;
        cnt_waddr_q <= cnt_waddr;
        out_addr_q <= out_addr;
        pb_addr_q <= pb_addr;
        pb_row_q <= pb_row;
    end

    // key banks
    wire [127:0] bank_data;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            rse_sram_256x32 u_sram (
                .clk          (clk),
                .enable       (kb_en_q[b]),
                .write_enable (kb_we_q[b]),
                .address      (kb_addr_q[8*b+7:8*b]),
                .write_data   (kb_wdata_q[32*b+31:32*b]),
                .read_data    (bank_data[32*b+31:32*b])
            );
        end
    endgenerate

    // lanes
    wire [1:0]   lane_done;
    wire [1:0]   lane_read_valid;
    wire [5:0]   lane_read_macro;
    wire [15:0]  lane_read_word;
    wire [1:0]   lane_read_grant;
    wire [1:0]   lane_return_valid;
    wire [23:0]  lane_return_row;
    wire [127:0] counter_data;

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : lane
            rse_lane #(
                .LANE     (j),
                .INFLIGHT (INFLIGHT)
            ) u_lane (
                .clk                  (clk),
                .reset                (reset),
                .scan_en              (scan_en),
                .start                (ctl_start_q),
                .phase                (ctl_phase_q),
                .digit_index          (ctl_digit_q),
                .digit_count          (ctl_digits_q),
                .flags                (ctl_flags_q),
                .row_count            (ctl_rows_q),
                .slice                (ctl_slice_q),
                .read_buffer          (ctl_rbuf_q),
                .identity             (ctl_identity_q),
                .done                 (lane_done[j]),
                .request_valid        (req_valid[j]),
                .request_row          (req_row[12*j+11:12*j]),
                .request_credit       (req_credit_q[j]),
                .return_valid         (ret_valid_q[j]),
                .return_key           (ret_key_q[32*j+31:32*j]),
                .scatter_valid        (sct_valid[j]),
                .scatter_position     (sct_pos[12*j+11:12*j]),
                .scatter_row          (sct_row[12*j+11:12*j]),
                .scatter_credit       (sct_credit_q[j]),
                .perm_read_valid      (lane_read_valid[j]),
                .perm_read_macro      (lane_read_macro[3*j+2:3*j]),
                .perm_read_word       (lane_read_word[8*j+7:8*j]),
                .perm_read_grant      (lane_read_grant[j]),
                .perm_return_valid    (lane_return_valid[j]),
                .perm_return_row      (lane_return_row[12*j+11:12*j]),
                .prefix_read_enable   (cnt_ren_q),
                .prefix_read_address  (cnt_raddr_q),
                .prefix_write_enable  (cnt_wen_q),
                .prefix_write_address (cnt_waddr_q),
                .prefix_write_data    (kb_wdata_q[64*j+63:64*j]),
                .counter_data         (counter_data[64*j+63:64*j])
            );
        end
    endgenerate

    // permutation macros
    wire [7:0]  lane0_grant;
    wire [7:0]  lane1_grant;
    wire [7:0]  lane0_return;
    wire [7:0]  lane1_return;
    wire [95:0] return_row;
    wire [95:0] readout_row;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : perm
            localparam [2:0] MACRO = m;

            rse_perm_port u_port (
                .clk             (clk),
                .reset           (reset),
                .write_valid     (pb_valid_q[m]),
                .write_address   (pb_addr_q[8*m+7:8*m]),
                .write_row       (pb_row_q[12*m+11:12*m]),
                .readout_valid   (out_en_q),
                .readout_address (out_addr_q),
                .readout_row     (readout_row[12*m+11:12*m]),
                .lane0_request   (lane_read_valid[0] & (lane_read_macro[2:0] == MACRO)),
                .lane0_address   (lane_read_word[7:0]),
                .lane0_grant     (lane0_grant[m]),
                .lane1_request   (lane_read_valid[1] & (lane_read_macro[5:3] == MACRO)),
                .lane1_address   (lane_read_word[15:8]),
                .lane1_grant     (lane1_grant[m]),
                .lane0_return    (lane0_return[m]),
                .lane1_return    (lane1_return[m]),
                .return_row      (return_row[12*m+11:12*m])
            );
        end
    endgenerate

    assign lane_read_grant = {|lane1_grant, |lane0_grant};
    assign lane_return_valid = {|lane1_return, |lane0_return};

    // A lane has one read granted per cycle at most, so its returns never collide
    reg [11:0] lane0_row;
    reg [11:0] lane1_row;
    integer k;

    always @(*) begin
        lane0_row = 12'd0;
        lane1_row = 12'd0;
        for (k = 0; k < 8; k = k + 1) begin
            lane0_row = lane0_row | (return_row[12*k+:12] & {12{lane0_return[k]}});
            lane1_row = lane1_row | (return_row[12*k+:12] & {12{lane1_return[k]}});
        end
    end

    assign lane_return_row = {lane1_row, lane0_row};

    // readout order
    // Macro m holds position 8k + (m ^ p[7:5]), and p[7:5] is out_addr[4:2].
    // The swap select is registered with the macro read so that it lines up
    // with the data.
    reg  [2:0]  readout_swap;
    wire [95:0] swap_pairs;
    wire [95:0] swap_quads;
    wire [95:0] readout_beat;

    always @(posedge clk) begin
        readout_swap <= out_addr_q[4:2];
    end

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : swap
            assign swap_pairs[12*i+:12] = readout_swap[0] ? readout_row[12*(i^1)+:12] : readout_row[12*i+:12];
            assign swap_quads[12*i+:12] = readout_swap[1] ? swap_pairs[12*(i^2)+:12] : swap_pairs[12*i+:12];
            assign readout_beat[12*i+:12] = readout_swap[2] ? swap_quads[12*(i^4)+:12] : swap_quads[12*i+:12];
        end
    endgenerate

    // shared read data
    reg read_pending;
    reg phase_prefix;
    reg phase_output;

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end
        else begin
            read_pending <= (|(kb_en_q & ~kb_we_q)) | cnt_ren_q | out_en_q;
        end
    end

    always @(posedge clk) begin
        phase_prefix <= ctl_phase_q == PHASE_PREFIX;
        phase_output <= ctl_phase_q == PHASE_OUTPUT;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            if (phase_prefix) begin
                kb_rdata <= counter_data;
            end
            else if (phase_output) begin
                kb_rdata <= {32'b0, readout_beat};
            end
            else begin
                kb_rdata <= bank_data;
            end
        end
    end

    // lane status
    always @(posedge clk) begin
        if (reset) begin
            ctl_done <= 2'b11;
        end
        else begin
            ctl_done <= lane_done;
        end
    end

endmodule
