// ============================================================================
// cap_ring_node.sv  Ring framing, forwarding and bridge requests
// ============================================================================

module cap_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [15:0] req_wdata,
  output logic        ring_in_reset,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_status,
  input  logic [15:0] ack_rdata,
  input  logic        core_in_reset
);

  localparam int FRAME_BYTES = 5;

  localparam logic [7:0] STATUS_DONE      = 8'h01;
  localparam logic [7:0] STATUS_REFUSED   = 8'h03;
  localparam logic [7:0] STATUS_NOT_READY = 8'h05;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  // ==========================================================================
  // Reset status
  // ==========================================================================

  logic       settle_clk;
  logic [1:0] settle;

  cap_clock_gate u_settle_gate (
    .clk         (ring_clk),
    .enable      (ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle        <= '0;
      ring_in_reset <= 1'b1;
    end else begin
      settle        <= {settle[0], 1'b1};
      ring_in_reset <= ~settle[1];
    end
  end

  // ==========================================================================
  // Bridge, ring side
  // ==========================================================================

  logic ack_sync;
  logic core_reset_sync;
  logic ack_seen;
  logic ack_change;
  logic ack_change_last;
  logic ack_take;
  logic bridge_hold;

  cap_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  cap_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  assign bridge_hold = ring_in_reset | core_reset_sync;
  assign ack_change  = (ack_sync != ack_seen) & ~bridge_hold;
  assign ack_take    = ack_change & ack_change_last;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen        <= 1'b0;
      ack_change_last <= 1'b0;
    end else begin
      ack_change_last <= ack_change;
      if (bridge_hold || ack_take) begin
        ack_seen <= ack_sync;
      end
    end
  end

  // ==========================================================================
  // Frame receive
  // ==========================================================================

  // receive_count holds the bytes taken so far, or DISCARD for a frame that
  // is too long or arrived while the node held another.
  localparam logic [2:0] DISCARD = 3'd6;

  node_state_t state;
  logic [2:0]  receive_count;
  logic        receive_shift;
  logic        frame_end;

  // The reset is read as data so that no byte is shifted in while the node
  // is in reset. The core can still be taking the held request in the first
  // cycles of a ring reset, before it sees the reset.
  always_comb begin
    receive_shift = 1'b0;
    if (ring_in_frame && rst_n) begin
      if (receive_count == 3'd0) begin
        receive_shift = state == NODE_IDLE;
      end else begin
        receive_shift = receive_count < 3'(FRAME_BYTES);
      end
    end
  end

  assign frame_end = ~ring_in_frame & (receive_count == 3'(FRAME_BYTES));

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_count <= '0;
    end else if (!ring_in_frame) begin
      receive_count <= '0;
    end else if (receive_shift) begin
      receive_count <= receive_count + 3'd1;
    end else begin
      receive_count <= DISCARD;
    end
  end

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  // Bytes shift in at byte 4 and out at byte 0, so byte 0 is the header once
  // a whole frame is held. The buffer is not reset because its address and
  // data bytes are the bridge request, which the core may still be sampling
  // when a ring reset arrives.
  logic [7:0] frame [FRAME_BYTES];
  logic [7:0] frame_next [FRAME_BYTES];
  logic       frame_clk;
  logic       frame_enable;
  logic       send_shift;
  logic       answer_local;
  logic       answer_core;
  logic       abandon;
  logic       issue;
  logic [7:0] header;
  logic [7:0] status;
  logic [1:0] operation;
  logic [5:0] hop_count;

  assign header    = frame[0];
  assign status    = frame[FRAME_BYTES-1];
  assign operation = header[7:6];
  assign hop_count = header[5:0];

  assign send_shift   = state == NODE_SEND;
  assign answer_local = (state == NODE_IDLE) & frame_end;
  assign issue        = answer_local & (status == 8'h00) & (hop_count == 6'd0) &
                        ~core_reset_sync & (operation == 2'b01 || operation == 2'b10);
  assign abandon      = (state == NODE_WAIT) & core_reset_sync;
  assign answer_core  = (state == NODE_WAIT) & ack_take;
  assign frame_enable = receive_shift | send_shift | answer_local | abandon | answer_core;

  always_comb begin
    frame_next = frame;
    if (receive_shift || send_shift) begin
      for (int b = 0; b < FRAME_BYTES - 1; b++) begin
        frame_next[b] = frame[b+1];
      end
      frame_next[FRAME_BYTES-1] = ring_in_data;
    end else if (answer_local) begin
      if (status != 8'h00) begin
        frame_next = frame;
      end else if (hop_count != 6'd0) begin
        frame_next[0] = {operation, hop_count - 6'd1};
      end else if (core_reset_sync) begin
        frame_next[4] = STATUS_NOT_READY;
      end else if (!issue) begin
        frame_next[4] = STATUS_REFUSED;
      end
    end else if (abandon) begin
      frame_next[4] = STATUS_NOT_READY;
    end else if (answer_core) begin
      frame_next[4] = (ack_status != 2'b00) ? STATUS_REFUSED : STATUS_DONE;
      if (operation == 2'b10) begin
        frame_next[2] = ack_rdata[15:8];
        frame_next[3] = ack_rdata[7:0];
      end
    end
  end

  cap_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= frame_next;
  end

  assign req_write   = operation == 2'b01;
  assign req_address = frame[1];
  assign req_wdata   = {frame[2], frame[3]};

  // ==========================================================================
  // Node state
  // ==========================================================================

  logic [2:0] send_count;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= NODE_IDLE;
      send_count <= '0;
      req_toggle <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          send_count <= '0;
          if (issue) begin
            req_toggle <= ~req_toggle;
            state      <= NODE_WAIT;
          end else if (answer_local) begin
            state <= NODE_SEND;
          end
        end
        NODE_WAIT: begin
          if (abandon || answer_core) begin
            state <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          send_count <= send_count + 3'd1;
          if (send_count == 3'(FRAME_BYTES - 1)) begin
            state <= NODE_IDLE;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic output_clk;

  cap_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (send_shift | ring_out_frame),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= send_shift ? frame[0] : 8'h00;
      ring_out_frame <= send_shift;
    end
  end

endmodule
