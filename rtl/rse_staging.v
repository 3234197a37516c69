// Staging buffer for the next column, in two 256x256 macros. Row r sits in
// macro r[3], word r[11:4], key slot r[2:0]. The macros have no write mask, so
// we keep each even beat in a register and write the whole word with the odd
// beat after it, or with the even beat alone when it carries col_last. Reads
// for the copy return both macros' words two cycles after they are presented.
module rse_staging (
  input          clk,
  input          reset,
  input          scan_en,

  input          write_valid,
  input  [9:0]   write_beat,
  input          write_last,
  input  [127:0] write_data,

  input          staging_ren,
  input  [7:0]   staging_raddr,
  output [511:0] staging_rdata
);

  reg  [127:0] even_beat;
  reg          read_pending;
  reg  [511:0] read_data;
  wire         even_clk;
  wire         read_clk;
  wire [255:0] macro0_data;
  wire [255:0] macro1_data;

  // Even beat holding register
  rse_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (write_valid & ~write_beat[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always @(posedge even_clk) begin
    even_beat <= write_data;
  end

  // Word writes
  wire         store = write_valid & (write_beat[0] | write_last);
  wire [1:0]   macro_write = {store & write_beat[1], store & ~write_beat[1]};
  wire [255:0] store_word = {write_data, write_beat[0] ? even_beat : write_data};

  // The writer fills staging only while it is free and the copy reads it only
  // while it is full, so a read never meets a write here.
  wire [7:0]   address = staging_ren ? staging_raddr : write_beat[9:2];

  rse_sram_256x256 u_sram0 (
    .clk     (clk),
    .ce_in   (staging_ren | macro_write[0]),
    .we_in   (macro_write[0]),
    .addr_in (address),
    .wd_in   (store_word),
    .rd_out  (macro0_data)
  );

  rse_sram_256x256 u_sram1 (
    .clk     (clk),
    .ce_in   (staging_ren | macro_write[1]),
    .we_in   (macro_write[1]),
    .addr_in (address),
    .wd_in   (store_word),
    .rd_out  (macro1_data)
  );

  // Read data register
  always @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= staging_ren;
    end
  end

  rse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= {macro1_data, macro0_data};
  end

  assign staging_rdata = read_data;

endmodule
