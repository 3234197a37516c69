// Four-entry command queue from the mailbox to the intake
module rse_cmd_queue (
  input         clk,
  input         reset,

  input         push,
  input  [21:0] push_word,

  input         pop,
  output        head_valid,
  output [21:0] head_word,

  output [2:0]  count
);

  reg [21:0] entries [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  entry_count;

  always @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_word;
    end
  end

  // Push and pop in one cycle both happen
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      entry_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entry_count <= entry_count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = entry_count != 3'd0;
  assign head_word = entries[read_pointer];
  assign count = entry_count;

endmodule
