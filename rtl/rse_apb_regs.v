// APB registers and the sending end of the command mailbox. We keep a copy of
// the core's state, renewed by handshake, and count the commands sent since
// it was taken, so FREE never promises more queue entries than the core has.
// Every APB output is registered: reads and write decisions are made in the
// setup phase, and a COMMAND write waits only while the mailbox is occupied.
module rse_apb_regs (
  input         pclk,
  input         preset,

  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  output        request_toggle,
  output [21:0] mailbox_word,
  input         acknowledge_toggle,

  output        apb_reset_pending,
  input         core_saw_apb_reset,
  input         core_reset_pending,
  output        apb_saw_core_reset,

  input         status_request,
  output        status_ack,
  input  [47:0] status_word
);

  // Word addresses, apb_paddr[11:2]
  localparam [9:0] COMMAND_ADDRESS = 10'h000;
  localparam [9:0] STATUS_ADDRESS = 10'h001;
  localparam [9:0] ERRORS_ADDRESS = 10'h002;
  localparam [9:0] CYCLES_ADDRESS = 10'h003;

  wire acknowledge_sync;
  wire core_saw_apb_reset_sync;
  wire core_reset_pending_sync;
  wire status_request_sync;

  reg         reset_pending;
  reg         saw_core_reset;
  reg         toggle;
  reg  [21:0] word;
  reg  [2:0]  sent_count;
  reg         ready;
  reg         first_copy_seen;
  reg         ack;
  reg  [12:0] copy;
  reg  [19:0] copy_cycles;
  reg  [14:0] events_seen;
  reg  [10:0] errors;
  reg         pready_reg;
  reg         pslverr_reg;
  reg  [31:0] prdata_reg;

  rse_sync #(.WIDTH(4)) u_sync (
    .clk (pclk),
    .d   ({acknowledge_toggle, core_saw_apb_reset, core_reset_pending, status_request}),
    .q   ({acknowledge_sync, core_saw_apb_reset_sync, core_reset_pending_sync, status_request_sync})
  );

  // Fields of the state copy
  wire [2:0]  copy_free = copy[2:0];
  wire [2:0]  copy_received = copy[5:3];
  wire [2:0]  copy_queued = copy[8:6];
  wire        copy_batch = copy[9];
  wire        copy_discard = copy[10];
  wire        copy_busy = copy[11];
  wire        copy_stream = copy[12];

  // Free entries
  wire [2:0] outstanding = sent_count - copy_received;
  wire [2:0] free = (ready & (outstanding <= copy_free)) ? copy_free - outstanding : 3'd0;

  // Reset handshakes
  always @(posedge pclk) begin
    if (preset) begin
      reset_pending <= 1'b1;
      saw_core_reset <= 1'b0;
    end else begin
      if (core_saw_apb_reset_sync) begin
        reset_pending <= 1'b0;
      end
      saw_core_reset <= core_reset_pending_sync;
    end
  end

  wire quiet = ~reset_pending & ~core_saw_apb_reset_sync & ~core_reset_pending_sync & ~saw_core_reset;

  // APB access
  wire [9:0] word_address = apb_paddr[11:2];
  wire setup = apb_psel & ~apb_penable;
  wire waiting = apb_psel & apb_penable & ~pready_reg;
  wire access = apb_psel & apb_penable & pready_reg;
  wire command_write = apb_pwrite & (word_address == COMMAND_ADDRESS);
  wire command_request = (setup | waiting) & command_write;
  wire mailbox_busy = toggle != acknowledge_sync;

  // Writes are refused only in the setup phase, because a refusal takes no
  // wait states. A waiting write that loses READY to a core reset ends with
  // OKAY and is dropped, like the command already in the mailbox.
  wire refuse_blocked = setup & command_write & ~ready;
  wire refuse_full = setup & command_write & ready & (free == 3'd0);
  wire command_accept = ((setup & (free != 3'd0)) | waiting) & command_write & ready;
  wire command_take = command_accept & ~mailbox_busy;
  wire command_wait = command_accept & mailbox_busy;

  reg [31:0] read_value;

  always @(*) begin
    case (word_address)
      STATUS_ADDRESS: read_value = {13'd0, copy_queued, 7'd0, copy_stream, copy_discard, copy_batch, copy_busy, ready, 1'b0, free};
      ERRORS_ADDRESS: read_value = {21'd0, errors[10:8], 3'd0, errors[4:0]};
      CYCLES_ADDRESS: read_value = {12'd0, copy_cycles};
      default: read_value = 32'd0;
    endcase
  end

  // The APB reset is released a few cycles after presetn, so a COMMAND write
  // in that window is refused here rather than answered OKAY and dropped.
  always @(posedge pclk) begin
    if (preset) begin
      pready_reg <= 1'b1;
      pslverr_reg <= command_request;
      prdata_reg <= 32'd0;
    end else begin
      pready_reg <= ~command_wait;
      pslverr_reg <= refuse_blocked | refuse_full;
      prdata_reg <= (setup & ~apb_pwrite) ? read_value : 32'd0;
    end
  end

  // Mailbox
  // A core reset loses the mailbox's command, so we drop the toggle. The word
  // itself is never reset, which keeps a late capture from seeing zeros.
  always @(posedge pclk) begin
    if (preset | core_reset_pending_sync) begin
      toggle <= 1'b0;
    end else if (command_take) begin
      toggle <= ~toggle;
    end
  end

  always @(posedge pclk) begin
    if (command_take) begin
      word <= apb_pwdata[21:0];
    end
  end

  // State copy
  // Starting with ack high makes a reset on either side wait for the request
  // to fall before the next capture, so a half-changed word is never taken.
  wire capture = ~ack & status_request_sync;

  always @(posedge pclk) begin
    if (preset | core_reset_pending_sync) begin
      ack <= 1'b1;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (~status_request_sync) begin
      ack <= 1'b0;
    end
  end

  // The copy is cleared when we see a core reset and kept through our own,
  // because a reset of pclk alone leaves the core's state as it was.
  always @(posedge pclk) begin
    if (core_reset_pending_sync) begin
      copy <= 13'd0;
      copy_cycles <= 20'd0;
    end else if (capture) begin
      copy <= status_word[12:0];
      copy_cycles <= status_word[47:28];
    end
  end

  // READY returns with the second copy taken after both handshakes, which was
  // sampled after the core had settled, and the sent count restarts from it.
  always @(posedge pclk) begin
    if (preset | ~quiet) begin
      ready <= 1'b0;
      first_copy_seen <= 1'b0;
    end else if (capture & ~ready) begin
      ready <= first_copy_seen;
      first_copy_seen <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (preset) begin
      sent_count <= 3'd0;
    end else if (capture & ~ready & first_copy_seen & quiet) begin
      sent_count <= status_word[5:3];
    end else if (command_take) begin
      sent_count <= sent_count + 3'd1;
    end
  end

  // Errors
  wire [4:0] core_events;

  genvar event_index;
  generate
    for (event_index = 0; event_index < 5; event_index = event_index + 1) begin : g_event
      assign core_events[event_index] = status_word[13 + 3 * event_index +: 3] != events_seen[3 * event_index +: 3];
    end
  endgenerate

  always @(posedge pclk) begin
    if (capture) begin
      events_seen <= status_word[27:13];
    end
  end

  wire [10:0] error_set = {refuse_blocked, core_reset_pending_sync, refuse_full, 3'd0, core_events & {5{capture & ready}}};
  wire [10:0] error_clear = (access & apb_pwrite & (word_address == ERRORS_ADDRESS)) ? apb_pwdata[10:0] : 11'd0;

  // An event in the cycle of a clearing write wins
  always @(posedge pclk) begin
    if (preset) begin
      errors <= 11'd0;
    end else begin
      errors <= (errors & ~error_clear & 11'h71F) | error_set;
    end
  end

  assign apb_prdata = prdata_reg;
  assign apb_pready = pready_reg;
  assign apb_pslverr = pslverr_reg;

  assign request_toggle = toggle;
  assign mailbox_word = word;
  assign apb_reset_pending = reset_pending;
  assign apb_saw_core_reset = saw_core_reset;
  assign status_ack = ack;

endmodule
