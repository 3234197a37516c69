// Core side of the APB crossings. We receive mailbox commands by toggle
// handshake and push them into the queue, send a copy of the core's state
// back with a four-phase handshake, and take part in both reset handshakes so
// that a reset of either domain can neither replay nor invent a command.
module rse_core_link (
  input         clk,
  input         reset,

  input         request_toggle,
  input  [21:0] mailbox_word,
  output        acknowledge_toggle,

  input         apb_reset_pending,
  output        core_saw_apb_reset,
  output        core_reset_pending,
  input         apb_saw_core_reset,

  output        status_request,
  input         status_ack,
  output [47:0] status_word,

  output        push,
  output [21:0] push_word,
  input  [2:0]  queue_count,
  input         intake_holding,

  input         batch_open,
  input         discarding,
  input         intake_busy,
  input         sort_busy,
  input         streaming,
  input  [14:0] event_counts,
  input  [19:0] last_cycles
);

  wire request_sync;
  wire apb_reset_pending_sync;
  wire apb_saw_core_reset_sync;
  wire status_ack_sync;

  reg         reset_pending;
  reg         saw_apb_reset;
  reg         request_previous;
  reg         receive_toggle;
  reg         push_reg;
  reg  [21:0] command_word;
  reg  [2:0]  received_count;
  reg         request_reg;
  reg  [47:0] holding;

  rse_sync #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   ({request_toggle, apb_reset_pending, apb_saw_core_reset, status_ack}),
    .q   ({request_sync, apb_reset_pending_sync, apb_saw_core_reset_sync, status_ack_sync})
  );

  // Reset handshakes
  // The APB side clears its request toggle in the cycle it raises its
  // acknowledge, but the two bits may come through their synchronizers a cycle
  // apart, so we also wait for the toggle to read low before releasing.
  always @(posedge clk) begin
    if (reset) begin
      reset_pending <= 1'b1;
      saw_apb_reset <= 1'b0;
    end else begin
      if (apb_saw_core_reset_sync & ~request_sync) begin
        reset_pending <= 1'b0;
      end
      saw_apb_reset <= apb_reset_pending_sync;
    end
  end

  // Mailbox receiver
  // A toggle is taken only after it has read the same for two cycles, so an
  // APB reset that drops the toggle is seen as pending before it can count as
  // a request.
  wire hold_receiver = reset_pending | apb_reset_pending_sync;
  wire capture = ~hold_receiver & (request_sync != receive_toggle) & (request_previous != receive_toggle);

  always @(posedge clk) begin
    request_previous <= request_sync;
  end

  always @(posedge clk) begin
    if (reset | hold_receiver) begin
      receive_toggle <= 1'b0;
    end else if (capture) begin
      receive_toggle <= request_sync;
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      command_word <= mailbox_word;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      push_reg <= 1'b0;
      received_count <= 3'd0;
    end else begin
      push_reg <= capture;
      received_count <= received_count + {2'd0, push_reg};
    end
  end

  // State copy for the APB side
  // The queued count takes in every command whose column has not been
  // received in full: the one being pushed, those in the queue and the one that
  // the intake has taken for its column. The free count is the queue's alone.
  wire       busy = (queue_count != 3'd0) | push_reg | intake_busy | sort_busy | streaming;
  wire [2:0] free_count = 3'd4 - queue_count;
  wire [2:0] queued_count = queue_count + {2'd0, push_reg} + {2'd0, intake_holding};
  wire       sample = ~request_reg & ~status_ack_sync & ~reset_pending;

  always @(posedge clk) begin
    if (reset) begin
      request_reg <= 1'b0;
    end else if (sample) begin
      request_reg <= 1'b1;
    end else if (status_ack_sync) begin
      request_reg <= 1'b0;
    end
  end

  // Not reset, because the APB side may still be capturing it
  always @(posedge clk) begin
    if (~reset & sample) begin
      holding <= {last_cycles, event_counts, streaming, busy, discarding, batch_open, queued_count, received_count, free_count};
    end
  end

  assign acknowledge_toggle = receive_toggle;
  assign core_saw_apb_reset = saw_apb_reset;
  assign core_reset_pending = reset_pending;
  assign status_request = request_reg;
  assign status_word = holding;
  assign push = push_reg;
  assign push_word = command_word;

endmodule
