// Front end of the engine. The APB registers and the mailbox run on pclk and
// pass commands to the core's four-entry queue. The intake pairs each queued
// command with the next column on the stream, writes columns to be sorted into
// staging and offers them to the sequencer, which reads staging for its copy.
module rse_frontend (
  input          clk,
  input          reset,
  input          pclk,
  input          preset,
  input          scan_en,

  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          col_valid,
  output         col_ready,
  input  [127:0] col_data,
  input          col_last,

  output         column_valid,
  output [12:0]  column_rows,
  output [1:0]   column_digits,
  output [1:0]   column_flags,
  output         column_first,
  output         column_end,
  input          column_taken,

  input          staging_ren,
  input  [7:0]   staging_raddr,
  output [511:0] staging_rdata,

  input          sort_busy,
  input          streaming,
  input  [19:0]  last_cycles
);

  // Crossings
  wire         request_toggle;
  wire [21:0]  mailbox_word;
  wire         acknowledge_toggle;
  wire         apb_reset_pending;
  wire         core_saw_apb_reset;
  wire         core_reset_pending;
  wire         apb_saw_core_reset;
  wire         status_request;
  wire         status_ack;
  wire [47:0]  status_word;

  // Queue
  wire         push;
  wire [21:0]  push_word;
  wire         head_valid;
  wire [21:0]  head_word;
  wire         head_pop;
  wire [2:0]   queue_count;

  // Intake
  wire         write_valid;
  wire [9:0]   write_beat;
  wire         write_last;
  wire [127:0] write_data;
  wire         batch_open;
  wire         discarding;
  wire         intake_holding;
  wire         intake_busy;
  wire [14:0]  event_counts;

  rse_apb_regs u_apb_regs (
    .pclk               (pclk),
    .preset             (preset),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .mailbox_word       (mailbox_word),
    .acknowledge_toggle (acknowledge_toggle),
    .apb_reset_pending  (apb_reset_pending),
    .core_saw_apb_reset (core_saw_apb_reset),
    .core_reset_pending (core_reset_pending),
    .apb_saw_core_reset (apb_saw_core_reset),
    .status_request     (status_request),
    .status_ack         (status_ack),
    .status_word        (status_word)
  );

  rse_core_link u_core_link (
    .clk                (clk),
    .reset              (reset),
    .request_toggle     (request_toggle),
    .mailbox_word       (mailbox_word),
    .acknowledge_toggle (acknowledge_toggle),
    .apb_reset_pending  (apb_reset_pending),
    .core_saw_apb_reset (core_saw_apb_reset),
    .core_reset_pending (core_reset_pending),
    .apb_saw_core_reset (apb_saw_core_reset),
    .status_request     (status_request),
    .status_ack         (status_ack),
    .status_word        (status_word),
    .push               (push),
    .push_word          (push_word),
    .queue_count        (queue_count),
    .intake_holding     (intake_holding),
    .batch_open         (batch_open),
    .discarding         (discarding),
    .intake_busy        (intake_busy),
    .sort_busy          (sort_busy),
    .streaming          (streaming),
    .event_counts       (event_counts),
    .last_cycles        (last_cycles)
  );

  rse_cmd_queue u_cmd_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (push),
    .push_word  (push_word),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_word  (head_word),
    .count      (queue_count)
  );

  rse_intake u_intake (
    .clk           (clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_pop      (head_pop),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_data      (col_data),
    .col_last      (col_last),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .write_last    (write_last),
    .write_data    (write_data),
    .column_valid  (column_valid),
    .column_rows   (column_rows),
    .column_digits (column_digits),
    .column_flags  (column_flags),
    .column_first  (column_first),
    .column_end    (column_end),
    .column_taken  (column_taken),
    .batch_open    (batch_open),
    .discarding    (discarding),
    .holding       (intake_holding),
    .busy          (intake_busy),
    .event_counts  (event_counts)
  );

  rse_staging u_staging (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .write_last    (write_last),
    .write_data    (write_data),
    .staging_ren   (staging_ren),
    .staging_raddr (staging_raddr),
    .staging_rdata (staging_rdata)
  );

endmodule
