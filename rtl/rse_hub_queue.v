// Eight-entry queue of one lane, used for gather requests and scatter writes
// alike. The head is a register of its own and the other seven entries sit in
// a small ring behind it, so a pop only reloads the head and the pointers.
// The head keeps its target as a one-hot request that is zero while the queue
// is empty, which lets the arbiters read their request vectors from flops.
module rse_hub_queue #(
  parameter DATA_WIDTH  = 8,
  parameter INDEX_WIDTH = 4
) (
  input                            clk,
  input                            reset,
  input                            write,
  input  [DATA_WIDTH-1:0]          write_data,
  input  [INDEX_WIDTH-1:0]         write_target,
  input                            pop,
  output [DATA_WIDTH-1:0]          head_data,
  output [(1 << INDEX_WIDTH)-1:0]  head_request,
  output                           head_valid,
  output reg                       credit
);

  // Checks armed by the first reset
  // A random power-up state is no state of the hub, so the assertions wait until
  // reset has acted once. The flag drives nothing and synthesis removes it.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  localparam RING    = 7;
  localparam TARGETS = 1 << INDEX_WIDTH;

  reg                    valid;
  reg  [DATA_WIDTH-1:0]  data;
  reg  [TARGETS-1:0]     request;
  reg  [DATA_WIDTH-1:0]  ring_data   [0:RING-1];
  reg  [INDEX_WIDTH-1:0] ring_target [0:RING-1];
  reg  [RING-1:0]        read_select;
  reg  [RING-1:0]        write_select;
  reg  [2:0]             ring_count;

  wire ring_empty = (ring_count == 3'd0);

  // Ring slots
  // The pointers are one-hot. Write data lands in the selected slot on every
  // write, and the pointer only moves when the entry stays in the ring, so a
  // write that goes straight to the head leaves a harmless copy behind.
  reg [DATA_WIDTH-1:0]  ring_head_data;
  reg [INDEX_WIDTH-1:0] ring_head_target;
  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < RING; slot = slot + 1) begin
      if (write && write_select[slot]) begin
        ring_data[slot]   <= write_data;
        ring_target[slot] <= write_target;
      end
    end
  end

  always @* begin
    ring_head_data   = {DATA_WIDTH{1'b0}};
    ring_head_target = {INDEX_WIDTH{1'b0}};
    for (slot = 0; slot < RING; slot = slot + 1) begin
      ring_head_data   = ring_head_data | (ring_data[slot] & {DATA_WIDTH{read_select[slot]}});
      ring_head_target = ring_head_target | (ring_target[slot] & {INDEX_WIDTH{read_select[slot]}});
    end
  end

  // Next head candidate
  wire [DATA_WIDTH-1:0] next_data  = ring_empty ? write_data : ring_head_data;
  wire                  next_valid = write || !ring_empty;

  wire [TARGETS-1:0] write_request;
  wire [TARGETS-1:0] ring_request;

  genvar i;
  generate
    for (i = 0; i < TARGETS; i = i + 1) begin : g_decode
      localparam [INDEX_WIDTH-1:0] TARGET = i;
      assign write_request[i] = write && (write_target == TARGET);
      assign ring_request[i]  = ring_head_target == TARGET;
    end
  endgenerate

  wire [TARGETS-1:0] next_request = ring_empty ? write_request : ring_request;

  // Head register
  // Pop arrives late from the arbiters, so it only selects between the held
  // head and a candidate that is already formed.
  wire take = pop || !valid;

  always @(posedge clk) begin
    if (reset) begin
      valid   <= 1'b0;
      request <= {TARGETS{1'b0}};
    end else if (take) begin
      valid   <= next_valid;
      request <= next_request;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      data <= next_data;
    end
  end

  // Pointers
  wire ring_read  = take && !ring_empty;
  wire ring_write = write && !(take && ring_empty);

  always @(posedge clk) begin
    if (reset) begin
      read_select  <= {{(RING-1){1'b0}}, 1'b1};
      write_select <= {{(RING-1){1'b0}}, 1'b1};
      ring_count   <= 3'd0;
    end else begin
      if (ring_read) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
      if (ring_write) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
      if (ring_write && !ring_read) begin
        ring_count <= ring_count + 3'd1;
      end else if (ring_read && !ring_write) begin
        ring_count <= ring_count - 3'd1;
      end
    end
  end

  // Credit return
  always @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  assign head_data    = data;
  assign head_request = request;
  assign head_valid   = valid;

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(write && valid && (ring_count == 3'd7) && !pop));

  pop_needs_head: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(pop && !valid));

endmodule
