// ============================================================================
// cap_config.sv  Core-domain registers and bridge
// ============================================================================

module cap_config #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [7:0]   req_address,
  input  logic [15:0]  req_wdata,
  input  logic         ring_in_reset,
  output logic         ack_toggle,
  output logic [1:0]   ack_status,
  output logic [15:0]  ack_rdata,
  output logic         core_in_reset,

  output logic [5:0]   line_enable,
  output logic [5:0]   line_stop,
  output logic [5:0]   line_cap64,
  output logic [5:0]   line_freeze,
  output logic [95:0]  line_exponents,
  output logic [383:0] tx_coef_i,
  output logic [383:0] tx_coef_q,

  input  logic [5:0]   line_in_service,
  input  logic [5:0]   line_starting,
  input  logic [5:0]   dec_overflow_set,
  input  logic [5:0]   tx_underrun_set,
  input  logic [5:0]   sym_drop_set,
  input  logic [5:0]   rx_overrun_set,

  output logic             mbist_start,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic [LANES-1:0] mbist_fail
);

  localparam int LINES        = 6;
  localparam int COEFFICIENTS = 48;

  // core_in_reset stays high for this many edges after the reset ends, long
  // enough for the ring node to see even the shortest core reset.
  localparam int SETTLE_EDGES = 6;

  // The registers and their gates run on config_clk, from the gate at the
  // end of this file. The synchronizers stay on clk.
  logic config_clk;

  // ==========================================================================
  // Reset status
  // ==========================================================================

  logic       settle_clk;
  logic [2:0] settle_count;

  cap_clock_gate u_settle_gate (
    .clk         (config_clk),
    .enable      (core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count  <= '0;
      core_in_reset <= 1'b1;
    end else begin
      settle_count <= settle_count + 3'd1;
      if (settle_count == 3'(SETTLE_EDGES - 1)) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bridge, core side
  // ==========================================================================

  logic request_sync;
  logic ring_reset_sync;
  logic request_seen;
  logic request_change;
  logic request_change_last;
  logic request_take;
  logic bridge_hold;

  cap_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (request_sync)
  );

  cap_sync u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_in_reset),
    .q     (ring_reset_sync)
  );

  assign bridge_hold    = core_in_reset | ring_reset_sync;
  assign request_change = (request_sync != request_seen) & ~bridge_hold;
  assign request_take   = request_change & request_change_last;

  // While either side is in reset the last-seen toggle follows the ring's
  // toggle, so a request left over from before a reset is never performed.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen        <= 1'b0;
      request_change_last <= 1'b0;
    end else begin
      request_change_last <= request_change;
      if (bridge_hold || request_take) begin
        request_seen <= request_sync;
      end
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // The request fields are held by the ring node from its toggle until it
  // sees the acknowledge, so they are stable wherever they are used here.
  logic [2:0] line_index;
  logic       line_valid;
  logic       ctrl_hit;
  logic       exp_hit;
  logic       stat_hit;
  logic       info_hit;
  logic       mbist_hit;
  logic       coef_hit;
  logic [7:0] coef_offset;
  logic [5:0] coef_index;
  logic       coef_unlocked;
  logic       lines_idle;
  logic       ctrl_allowed;
  logic       mbist_allowed;
  logic       write_allowed;
  logic       read_allowed;

  assign line_index  = req_address[2:0];
  assign line_valid  = line_index < 3'(LINES);
  assign ctrl_hit    = req_address[7:3] == 5'h00 && line_valid;
  assign exp_hit     = req_address[7:3] == 5'h01 && line_valid;
  assign stat_hit    = req_address[7:3] == 5'h02 && line_valid;
  assign info_hit    = req_address == 8'h18;
  assign mbist_hit   = req_address == 8'h19;
  assign coef_offset = req_address - 8'h20;
  assign coef_hit    = coef_offset < 8'(COEFFICIENTS);
  assign coef_index  = coef_offset[5:0];

  // A memory test needs every line idle, and no line may start during one.
  assign lines_idle    = ~(|line_enable) & ~(|line_starting) & ~(|line_in_service);
  assign coef_unlocked = lines_idle;
  assign ctrl_allowed  = ~(mbist_running & req_wdata[0]);
  assign mbist_allowed = ~req_wdata[0] | (lines_idle & ~mbist_running);
  assign write_allowed = (ctrl_hit & ctrl_allowed) | exp_hit | stat_hit | (coef_hit & coef_unlocked)
                       | (mbist_hit & mbist_allowed);
  assign read_allowed  = ctrl_hit | exp_hit | stat_hit | info_hit | mbist_hit | coef_hit;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  // The decision to write is taken at the request, then the registers are
  // written and the answer captured one edge later behind their gates.
  logic write_go;
  logic access_done;
  logic refused;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_go    <= 1'b0;
      access_done <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      write_go    <= request_take & req_write & write_allowed;
      access_done <= request_take;
      if (access_done) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // The answer is kept through a core reset so that a value being sampled by
  // the ring node never changes under it.
  always_ff @(posedge config_clk) begin
    if (request_take) begin
      refused <= req_write ? ~write_allowed : ~read_allowed;
    end
  end

  assign ack_status = {1'b0, refused};

  // ==========================================================================
  // Line registers
  // ==========================================================================

  logic [2:0]  ctrl     [LINES];
  logic [15:0] exponent [LINES];
  logic [3:0]  flags    [LINES];
  logic        flags_clk;
  logic        flags_enable;
  logic        stat_write;

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        ctrl_clk;
    logic        exp_clk;
    logic [2:0]  ctrl_bits;
    logic [15:0] exp_bits;

    cap_clock_gate u_ctrl_gate (
      .clk         (config_clk),
      .enable      (write_go & ctrl_hit & (line_index == 3'(l))),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    cap_clock_gate u_exp_gate (
      .clk         (config_clk),
      .enable      (write_go & exp_hit & (line_index == 3'(l))),
      .test_enable (scan_en),
      .gated_clk   (exp_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctrl_bits <= '0;
      end else begin
        ctrl_bits <= req_wdata[2:0];
      end
    end

    always_ff @(posedge exp_clk or negedge rst_n) begin
      if (!rst_n) begin
        exp_bits <= '0;
      end else begin
        exp_bits <= req_wdata;
      end
    end

    // stop pulse of a CTRL write with the enable bit 0
    assign line_stop[l] = write_go & ctrl_hit & (line_index == 3'(l)) & ~req_wdata[0];

    assign ctrl[l]                    = ctrl_bits;
    assign exponent[l]                = exp_bits;
    assign line_enable[l]             = ctrl[l][0];
    assign line_cap64[l]              = ctrl[l][1];
    assign line_freeze[l]             = ctrl[l][2];
    assign line_exponents[l*16 +: 16] = exponent[l];
  end

  // ==========================================================================
  // Memory test start
  // ==========================================================================

  assign mbist_start = write_go & mbist_hit & req_wdata[0];

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  assign stat_write   = write_go & stat_hit;
  assign flags_enable = stat_write | (|dec_overflow_set) | (|tx_underrun_set) |
                        (|sym_drop_set) | (|rx_overrun_set);

  cap_clock_gate u_flags_gate (
    .clk         (config_clk),
    .enable      (flags_enable),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  // A set pulse wins over a clear at the same edge.
  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINES; l++) begin
        flags[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LINES; l++) begin
        logic [3:0] set;
        logic [3:0] clear;
        set   = {rx_overrun_set[l], sym_drop_set[l], tx_underrun_set[l], dec_overflow_set[l]};
        clear = (stat_write && line_index == 3'(l)) ? req_wdata[11:8] : 4'h0;
        flags[l] <= set | (flags[l] & ~clear);
      end
    end
  end

  // ==========================================================================
  // Transmit coefficients
  // ==========================================================================

  logic [15:0] coefficient [COEFFICIENTS];

  for (genvar i = 0; i < COEFFICIENTS; i++) begin : g_coef
    logic        coef_clk;
    logic [15:0] coef_bits;

    cap_clock_gate u_coef_gate (
      .clk         (config_clk),
      .enable      (write_go & coef_hit & (coef_index == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_bits <= '0;
      end else begin
        coef_bits <= req_wdata;
      end
    end

    assign coefficient[i] = coef_bits;
  end

  for (genvar i = 0; i < COEFFICIENTS / 2; i++) begin : g_coef_out
    assign tx_coef_i[i*16 +: 16] = coefficient[i];
    assign tx_coef_q[i*16 +: 16] = coefficient[COEFFICIENTS/2 + i];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] read_data;
  logic        answer_clk;

  always_comb begin
    read_data = '0;
    for (int l = 0; l < LINES; l++) begin
      if (line_index == 3'(l)) begin
        if (ctrl_hit) begin
          read_data = {13'h0, ctrl[l]};
        end
        if (exp_hit) begin
          read_data = exponent[l];
        end
        if (stat_hit) begin
          read_data = {4'h0, flags[l], 6'h00, line_starting[l], line_in_service[l]};
        end
      end
    end
    if (info_hit) begin
      read_data = {12'h000, 4'(LANES)};
    end
    if (mbist_hit) begin
      read_data = {8'(mbist_fail), 6'h00, mbist_done, mbist_running};
    end
    for (int i = 0; i < COEFFICIENTS; i++) begin
      if (coef_hit && coef_index == 6'(i)) begin
        read_data = coefficient[i];
      end
    end
  end

  cap_clock_gate u_answer_gate (
    .clk         (config_clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= read_data;
  end

  // ==========================================================================
  // Configuration clock gate
  // ==========================================================================

  // The registers change only while the reset settles, while a request is
  // seen, taken or answered, or when a unit sends a flag.
  logic config_busy;

  assign config_busy = core_in_reset | (request_sync ^ request_seen) | request_change_last | write_go | access_done
                     | (|dec_overflow_set) | (|tx_underrun_set) | (|sym_drop_set) | (|rx_overrun_set);

  cap_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_busy),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

endmodule
