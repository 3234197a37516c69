// Staging to key bank copy. We read one staging word (16 keys) per cycle and
// write those keys into word w of all 16 key banks at once. Key slot j goes to
// bank j ^ w[7:4], which four stages of conditional pair swaps implement. The
// permuted word is registered once beside the staging macros and once more
// beside each slice, because the far slice is more than one band crossing away.

module rse_copy (
  input              clk,
  input              reset,
  input              start,
  input      [7:0]   last_word,
  output reg         staging_ren,
  output reg [7:0]   staging_raddr,
  input      [511:0] staging_rdata,
  output reg         column_taken,
  output reg [3:0]   write_enable,
  output reg [31:0]  write_addr,
  output reg [511:0] write_data,
  output             busy
);

  reg          read_valid_1;
  reg          read_valid_2;
  reg          read_last_1;
  reg          read_last_2;
  reg  [7:0]   read_word_1;
  reg  [7:0]   read_word_2;
  reg          permuted_valid;
  reg  [7:0]   permuted_word;
  reg  [511:0] permuted_keys;
  wire [511:0] swap_stage [0:4];

  // Staging reads
  always @(posedge clk) begin
    if (reset) begin
      staging_ren <= 1'b0;
      staging_raddr <= 8'd0;
    end else if (start) begin
      staging_ren <= 1'b1;
      staging_raddr <= 8'd0;
    end else if (staging_ren) begin
      if (staging_raddr == last_word) begin
        staging_ren <= 1'b0;
      end
      staging_raddr <= staging_raddr + 8'd1;
    end
  end

  // Read data alignment
  always @(posedge clk) begin
    if (reset) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      column_taken <= 1'b0;
    end else begin
      read_valid_1 <= staging_ren;
      read_valid_2 <= read_valid_1;
      column_taken <= read_valid_2 & read_last_2;
    end
  end

  // The word selects the bank hash. It is reset so that a run from a random
  // start state matches the RTL.
  always @(posedge clk) begin
    if (reset) begin
      read_last_1 <= 1'b0;
      read_last_2 <= 1'b0;
      read_word_1 <= 8'd0;
      read_word_2 <= 8'd0;
    end else begin
      read_last_1 <= staging_raddr == last_word;
      read_last_2 <= read_last_1;
      read_word_1 <= staging_raddr;
      read_word_2 <= read_word_1;
    end
  end

  // Bank hash
  assign swap_stage[0] = staging_rdata;

  genvar stage;
  genvar slot;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
      for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
        assign swap_stage[stage + 1][32 * slot +: 32] = read_word_2[4 + stage] ?
                                                         swap_stage[stage][32 * (slot ^ (1 << stage)) +: 32] :
                                                         swap_stage[stage][32 * slot +: 32];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      permuted_valid <= 1'b0;
    end else begin
      permuted_valid <= read_valid_2;
    end
  end

  always @(posedge clk) begin
    permuted_word <= read_word_2;
    permuted_keys <= swap_stage[4];
  end

  // Per-slice write registers, bank h = {b, s}
  integer slice;
  integer bank;

  always @(posedge clk) begin
    if (reset) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= {4{permuted_valid}};
    end
  end

  always @(posedge clk) begin
    for (slice = 0; slice < 4; slice = slice + 1) begin
      write_addr[8 * slice +: 8] <= permuted_word;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        write_data[128 * slice + 32 * bank +: 32] <= permuted_keys[32 * (4 * bank + slice) +: 32];
      end
    end
  end

  assign busy = staging_ren | read_valid_1 | read_valid_2 | permuted_valid | write_enable[0];

endmodule
