// Caribou-RSE engine top level

module rse_engine (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,

  input          col_valid,
  output         col_ready,
  input  [127:0] col_data,
  input          col_last,

  output         perm_valid,
  input          perm_ready,
  output [127:0] perm_data,
  output         perm_last,

  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          scan_en,
  input  [20:0]  scan_in,
  output [20:0]  scan_out
);

  wire         reset;
  wire         preset;
  reg  [3:0]   slice_rst_n;

  wire         column_valid;
  wire [12:0]  column_rows;
  wire [1:0]   column_digits;
  wire [1:0]   column_flags;
  wire         column_first;
  wire         column_end;
  wire         column_taken;
  wire         staging_ren;
  wire [7:0]   staging_raddr;
  wire [511:0] staging_rdata;
  wire         sort_busy;
  wire         streaming;
  wire [19:0]  last_cycles;

  wire         copy_start;
  wire         copy_busy;
  wire [3:0]   copy_write;
  wire [31:0]  copy_addr;
  wire [511:0] copy_data;

  wire         prefix_start;
  wire         prefix_busy;
  wire [3:0]   count_read;
  wire [23:0]  count_read_addr;
  wire [3:0]   offset_write;
  wire [23:0]  offset_write_addr;
  wire [511:0] offset_data;

  wire         output_start;
  wire         output_busy;
  wire [3:0]   readout_enable;
  wire [31:0]  readout_addr;

  wire [11:0]  ctl_phase;
  wire [3:0]   ctl_start;
  wire [7:0]   ctl_digit;
  wire [7:0]   ctl_digits;
  wire [51:0]  ctl_rows;
  wire [3:0]   ctl_rbuf;
  wire [3:0]   ctl_identity;
  wire [7:0]   ctl_flags;
  wire [7:0]   ctl_done;
  wire [11:0]  last_row;
  wire         read_buffer;
  wire         write_buffer;

  wire [7:0]   req_valid;
  wire [95:0]  req_row;
  wire [7:0]   req_credit;
  wire [15:0]  bank_en;
  wire [127:0] bank_addr;
  wire [511:0] slice_rdata;
  wire [7:0]   ret_valid;
  wire [255:0] ret_key;
  wire [7:0]   sct_valid;
  wire [95:0]  sct_pos;
  wire [95:0]  sct_row;
  wire [7:0]   sct_credit;
  wire [31:0]  pb_valid;
  wire [255:0] pb_addr;
  wire [383:0] pb_row;
  wire         hub_idle;

  wire [15:0]  kb_en;
  wire [15:0]  kb_we;
  wire [127:0] kb_addr;
  wire [511:0] kb_wdata;

  // Resets
  rse_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .reset  (reset)
  );

  rse_reset_sync u_apb_reset (
    .clk    (pclk),
    .arst_n (presetn),
    .reset  (preset)
  );

  always @(posedge clk) begin
    slice_rst_n <= {4{~reset}};
  end

  // Front end
  rse_frontend u_frontend (
    .clk           (clk),
    .reset         (reset),
    .pclk          (pclk),
    .preset        (preset),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_data      (col_data),
    .col_last      (col_last),
    .column_valid  (column_valid),
    .column_rows   (column_rows),
    .column_digits (column_digits),
    .column_flags  (column_flags),
    .column_first  (column_first),
    .column_end    (column_end),
    .column_taken  (column_taken),
    .staging_ren   (staging_ren),
    .staging_raddr (staging_raddr),
    .staging_rdata (staging_rdata),
    .sort_busy     (sort_busy),
    .streaming     (streaming),
    .last_cycles   (last_cycles)
  );

  // Column control
  rse_sequencer u_sequencer (
    .clk           (clk),
    .reset         (reset),
    .column_valid  (column_valid),
    .column_rows   (column_rows),
    .column_digits (column_digits),
    .column_flags  (column_flags),
    .column_first  (column_first),
    .column_end    (column_end),
    .copy_start    (copy_start),
    .copy_busy     (copy_busy),
    .prefix_start  (prefix_start),
    .prefix_busy   (prefix_busy),
    .output_start  (output_start),
    .output_busy   (output_busy),
    .lane_done     (ctl_done),
    .hub_idle      (hub_idle),
    .ctl_phase     (ctl_phase),
    .ctl_start     (ctl_start),
    .ctl_digit     (ctl_digit),
    .ctl_digits    (ctl_digits),
    .ctl_rows      (ctl_rows),
    .ctl_rbuf      (ctl_rbuf),
    .ctl_identity  (ctl_identity),
    .ctl_flags     (ctl_flags),
    .last_row      (last_row),
    .read_buffer   (read_buffer),
    .write_buffer  (write_buffer),
    .sort_busy     (sort_busy),
    .streaming     (streaming),
    .last_cycles   (last_cycles)
  );

  rse_copy u_copy (
    .clk           (clk),
    .reset         (reset),
    .start         (copy_start),
    .last_word     (last_row[11:4]),
    .staging_ren   (staging_ren),
    .staging_raddr (staging_raddr),
    .staging_rdata (staging_rdata),
    .column_taken  (column_taken),
    .write_enable  (copy_write),
    .write_addr    (copy_addr),
    .write_data    (copy_data),
    .busy          (copy_busy)
  );

  rse_prefix u_prefix (
    .clk               (clk),
    .reset             (reset),
    .start             (prefix_start),
    .busy              (prefix_busy),
    .count_read        (count_read),
    .count_read_addr   (count_read_addr),
    .slice_rdata       (slice_rdata),
    .offset_write      (offset_write),
    .offset_write_addr (offset_write_addr),
    .offset_data       (offset_data)
  );

  rse_output u_output (
    .clk          (clk),
    .reset        (reset),
    .start        (output_start),
    .last_row     (last_row),
    .read_buffer  (read_buffer),
    .busy         (output_busy),
    .read_enable  (readout_enable),
    .read_addr    (readout_addr),
    .slice_rdata  (slice_rdata),
    .perm_valid   (perm_valid),
    .perm_ready   (perm_ready),
    .perm_data    (perm_data),
    .perm_last    (perm_last)
  );

  // Crossbars
  rse_hub u_hub (
    .clk          (clk),
    .reset        (reset),
    .req_valid    (req_valid),
    .req_row      (req_row),
    .req_credit   (req_credit),
    .bank_en      (bank_en),
    .bank_addr    (bank_addr),
    .slice_rdata  (slice_rdata),
    .ret_valid    (ret_valid),
    .ret_key      (ret_key),
    .sct_valid    (sct_valid),
    .sct_pos      (sct_pos),
    .sct_row      (sct_row),
    .sct_credit   (sct_credit),
    .write_buffer (write_buffer),
    .pb_valid     (pb_valid),
    .pb_addr      (pb_addr),
    .pb_row       (pb_row),
    .idle         (hub_idle)
  );

  // Key bank ports, global bank h = {b, s}
  // Copy writes take every bank of a slice, and the prefix offsets share kb_wdata
  // with them because no copy runs during the prefix phase.
  genvar slice;
  genvar bank;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_bank_slice
      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        assign kb_en[4 * slice + bank] = copy_write[slice] | bank_en[4 * bank + slice];
        assign kb_we[4 * slice + bank] = copy_write[slice];
        assign kb_addr[32 * slice + 8 * bank +: 8] = copy_write[slice] ?
                                                      copy_addr[8 * slice +: 8] :
                                                      bank_addr[8 * (4 * bank + slice) +: 8];
      end
      assign kb_wdata[128 * slice +: 128] = offset_write[slice] ?
                                            offset_data[128 * slice +: 128] :
                                            copy_data[128 * slice +: 128];
    end
  endgenerate

  // Sort slices
  rse_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .ctl_phase    (ctl_phase[2:0]),
    .ctl_start    (ctl_start[0]),
    .ctl_digit    (ctl_digit[1:0]),
    .ctl_digits   (ctl_digits[1:0]),
    .ctl_rows     (ctl_rows[12:0]),
    .ctl_rbuf     (ctl_rbuf[0]),
    .ctl_identity (ctl_identity[0]),
    .ctl_flags    (ctl_flags[1:0]),
    .ctl_slice    (2'd0),
    .ctl_done     (ctl_done[1:0]),
    .req_valid    (req_valid[1:0]),
    .req_row      (req_row[23:0]),
    .req_credit   (req_credit[1:0]),
    .ret_valid    (ret_valid[1:0]),
    .ret_key      (ret_key[63:0]),
    .sct_valid    (sct_valid[1:0]),
    .sct_pos      (sct_pos[23:0]),
    .sct_row      (sct_row[23:0]),
    .sct_credit   (sct_credit[1:0]),
    .kb_en        (kb_en[3:0]),
    .kb_we        (kb_we[3:0]),
    .kb_addr      (kb_addr[31:0]),
    .kb_wdata     (kb_wdata[127:0]),
    .kb_rdata     (slice_rdata[127:0]),
    .cnt_ren      (count_read[0]),
    .cnt_raddr    (count_read_addr[5:0]),
    .cnt_wen      (offset_write[0]),
    .cnt_waddr    (offset_write_addr[5:0]),
    .out_en       (readout_enable[0]),
    .out_addr     (readout_addr[7:0]),
    .pb_valid     (pb_valid[7:0]),
    .pb_addr      (pb_addr[63:0]),
    .pb_row       (pb_row[95:0])
  );

  rse_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .ctl_phase    (ctl_phase[5:3]),
    .ctl_start    (ctl_start[1]),
    .ctl_digit    (ctl_digit[3:2]),
    .ctl_digits   (ctl_digits[3:2]),
    .ctl_rows     (ctl_rows[25:13]),
    .ctl_rbuf     (ctl_rbuf[1]),
    .ctl_identity (ctl_identity[1]),
    .ctl_flags    (ctl_flags[3:2]),
    .ctl_slice    (2'd1),
    .ctl_done     (ctl_done[3:2]),
    .req_valid    (req_valid[3:2]),
    .req_row      (req_row[47:24]),
    .req_credit   (req_credit[3:2]),
    .ret_valid    (ret_valid[3:2]),
    .ret_key      (ret_key[127:64]),
    .sct_valid    (sct_valid[3:2]),
    .sct_pos      (sct_pos[47:24]),
    .sct_row      (sct_row[47:24]),
    .sct_credit   (sct_credit[3:2]),
    .kb_en        (kb_en[7:4]),
    .kb_we        (kb_we[7:4]),
    .kb_addr      (kb_addr[63:32]),
    .kb_wdata     (kb_wdata[255:128]),
    .kb_rdata     (slice_rdata[255:128]),
    .cnt_ren      (count_read[1]),
    .cnt_raddr    (count_read_addr[11:6]),
    .cnt_wen      (offset_write[1]),
    .cnt_waddr    (offset_write_addr[11:6]),
    .out_en       (readout_enable[1]),
    .out_addr     (readout_addr[15:8]),
    .pb_valid     (pb_valid[15:8]),
    .pb_addr      (pb_addr[127:64]),
    .pb_row       (pb_row[191:96])
  );

  rse_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .ctl_phase    (ctl_phase[8:6]),
    .ctl_start    (ctl_start[2]),
    .ctl_digit    (ctl_digit[5:4]),
    .ctl_digits   (ctl_digits[5:4]),
    .ctl_rows     (ctl_rows[38:26]),
    .ctl_rbuf     (ctl_rbuf[2]),
    .ctl_identity (ctl_identity[2]),
    .ctl_flags    (ctl_flags[5:4]),
    .ctl_slice    (2'd2),
    .ctl_done     (ctl_done[5:4]),
    .req_valid    (req_valid[5:4]),
    .req_row      (req_row[71:48]),
    .req_credit   (req_credit[5:4]),
    .ret_valid    (ret_valid[5:4]),
    .ret_key      (ret_key[191:128]),
    .sct_valid    (sct_valid[5:4]),
    .sct_pos      (sct_pos[71:48]),
    .sct_row      (sct_row[71:48]),
    .sct_credit   (sct_credit[5:4]),
    .kb_en        (kb_en[11:8]),
    .kb_we        (kb_we[11:8]),
    .kb_addr      (kb_addr[95:64]),
    .kb_wdata     (kb_wdata[383:256]),
    .kb_rdata     (slice_rdata[383:256]),
    .cnt_ren      (count_read[2]),
    .cnt_raddr    (count_read_addr[17:12]),
    .cnt_wen      (offset_write[2]),
    .cnt_waddr    (offset_write_addr[17:12]),
    .out_en       (readout_enable[2]),
    .out_addr     (readout_addr[23:16]),
    .pb_valid     (pb_valid[23:16]),
    .pb_addr      (pb_addr[191:128]),
    .pb_row       (pb_row[287:192])
  );

  rse_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .ctl_phase    (ctl_phase[11:9]),
    .ctl_start    (ctl_start[3]),
    .ctl_digit    (ctl_digit[7:6]),
    .ctl_digits   (ctl_digits[7:6]),
    .ctl_rows     (ctl_rows[51:39]),
    .ctl_rbuf     (ctl_rbuf[3]),
    .ctl_identity (ctl_identity[3]),
    .ctl_flags    (ctl_flags[7:6]),
    .ctl_slice    (2'd3),
    .ctl_done     (ctl_done[7:6]),
    .req_valid    (req_valid[7:6]),
    .req_row      (req_row[95:72]),
    .req_credit   (req_credit[7:6]),
    .ret_valid    (ret_valid[7:6]),
    .ret_key      (ret_key[255:192]),
    .sct_valid    (sct_valid[7:6]),
    .sct_pos      (sct_pos[95:72]),
    .sct_row      (sct_row[95:72]),
    .sct_credit   (sct_credit[7:6]),
    .kb_en        (kb_en[15:12]),
    .kb_we        (kb_we[15:12]),
    .kb_addr      (kb_addr[127:96]),
    .kb_wdata     (kb_wdata[511:384]),
    .kb_rdata     (slice_rdata[511:384]),
    .cnt_ren      (count_read[3]),
    .cnt_raddr    (count_read_addr[23:18]),
    .cnt_wen      (offset_write[3]),
    .cnt_waddr    (offset_write_addr[23:18]),
    .out_en       (readout_enable[3]),
    .out_addr     (readout_addr[31:24]),
    .pb_valid     (pb_valid[31:24]),
    .pb_addr      (pb_addr[255:192]),
    .pb_row       (pb_row[383:288])
  );

  // Chains 16 to 20 are stitched in layout
  assign scan_out[20:16] = 5'd0;

endmodule
