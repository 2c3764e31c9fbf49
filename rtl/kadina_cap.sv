// ============================================================================
// kadina_cap.sv  Six-line CAP data pump top
// ============================================================================

module kadina_cap #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] rx0_sample,
  input  logic        rx0_valid,
  output logic [13:0] tx0_sample,
  output logic        tx0_valid,
  input  logic [13:0] rx1_sample,
  input  logic        rx1_valid,
  output logic [13:0] tx1_sample,
  output logic        tx1_valid,
  input  logic [13:0] rx2_sample,
  input  logic        rx2_valid,
  output logic [13:0] tx2_sample,
  output logic        tx2_valid,
  input  logic [13:0] rx3_sample,
  input  logic        rx3_valid,
  output logic [13:0] tx3_sample,
  output logic        tx3_valid,
  input  logic [13:0] rx4_sample,
  input  logic        rx4_valid,
  output logic [13:0] tx4_sample,
  output logic        tx4_valid,
  input  logic [13:0] rx5_sample,
  input  logic        rx5_valid,
  output logic [13:0] tx5_sample,
  output logic        tx5_valid,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [2:0]  sym_line,
  input  logic [5:0]  sym_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [2:0]  dec_line,
  output logic [5:0]  dec_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_core_rst_n;

  cap_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  cap_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  logic [5:0]  rx_valid;
  logic [83:0] rx_sample;
  logic [5:0]  rx_port_valid;
  logic [83:0] rx_port_sample;
  logic        sym_take;
  logic        sym_clk;
  logic        sym_push;
  logic [2:0]  sym_line_held;
  logic [5:0]  sym_data_held;

  assign rx_port_valid  = {rx5_valid, rx4_valid, rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_port_sample = {rx5_sample, rx4_sample, rx3_sample, rx2_sample, rx1_sample, rx0_sample};

  // A line's port registers are clocked while its valid is high and in the
  // cycle after, when the valid falls. The sequencer reads a sample only
  // with its valid, so a sample left between strobes is never used.
  for (genvar line = 0; line < 6; line++) begin : g_rx_port

    logic rx_clk;

    cap_clock_gate u_rx_gate (
      .clk         (clk),
      .enable      (rx_port_valid[line] | rx_valid[line]),
      .test_enable (scan_en),
      .gated_clk   (rx_clk)
    );

    always_ff @(posedge rx_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rx_valid[line] <= 1'b0;
      end else begin
        rx_valid[line] <= rx_port_valid[line];
      end
    end

    always_ff @(posedge rx_clk) begin
      rx_sample[line*14 +: 14] <= rx_port_sample[line*14 +: 14];
    end

  end

  // The symbol registers load on a transfer, and sym_push falls after it.
  // The shaper reads the held symbol only with sym_push.
  assign sym_take = sym_valid & sym_ready;

  cap_clock_gate u_sym_gate (
    .clk         (clk),
    .enable      (sym_take | sym_push),
    .test_enable (scan_en),
    .gated_clk   (sym_clk)
  );

  always_ff @(posedge sym_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_push <= 1'b0;
    end else begin
      sym_push <= sym_take;
    end
  end

  always_ff @(posedge sym_clk) begin
    sym_line_held <= sym_line;
    sym_data_held <= sym_data;
  end

  // ==========================================================================
  // Configuration and ring
  // ==========================================================================

  logic         req_toggle;
  logic         req_write;
  logic [7:0]   req_address;
  logic [15:0]  req_wdata;
  logic         ring_in_reset;
  logic         ack_toggle;
  logic [1:0]   ack_status;
  logic [15:0]  ack_rdata;
  logic         core_in_reset;
  logic [5:0]   line_enable;
  logic [5:0]   line_stop;
  logic [5:0]   line_cap64;
  logic [5:0]   line_freeze;
  logic [95:0]  line_exponents;
  logic [383:0] tx_coef_i;
  logic [383:0] tx_coef_q;
  logic [5:0]   line_in_service;
  logic [5:0]   line_starting;
  logic [5:0]   dec_overflow_set;
  logic [5:0]   tx_underrun_set;
  logic [5:0]   sym_drop_set;
  logic [5:0]   rx_overrun_set;

  cap_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_core_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .ring_in_reset  (ring_in_reset),
    .ack_toggle     (ack_toggle),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .core_in_reset  (core_in_reset)
  );

  logic             mbist_start;
  logic             mbist_running;
  logic             mbist_done;
  logic [LANES-1:0] mbist_fail;

  cap_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .ring_in_reset    (ring_in_reset),
    .ack_toggle       (ack_toggle),
    .ack_status       (ack_status),
    .ack_rdata        (ack_rdata),
    .core_in_reset    (core_in_reset),
    .line_enable      (line_enable),
    .line_stop        (line_stop),
    .line_cap64       (line_cap64),
    .line_freeze      (line_freeze),
    .line_exponents   (line_exponents),
    .tx_coef_i        (tx_coef_i),
    .tx_coef_q        (tx_coef_q),
    .line_in_service  (line_in_service),
    .line_starting    (line_starting),
    .dec_overflow_set (dec_overflow_set),
    .tx_underrun_set  (tx_underrun_set),
    .sym_drop_set     (sym_drop_set),
    .rx_overrun_set   (rx_overrun_set),
    .mbist_start      (mbist_start),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  logic       bist_enable;
  logic       bist_read;
  logic       bist_write;
  logic [7:0] bist_address;
  logic [1:0] bist_data;
  logic [1:0] bist_expect;
  logic       bist_clear;

  cap_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .running      (mbist_running),
    .done         (mbist_done),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // ==========================================================================
  // Transmit shaper
  // ==========================================================================

  logic        pass_take;
  logic [2:0]  pass_line;
  logic        pass_start;
  logic [7:0]  pass_symbol;
  logic [5:0]  rx_strobe;
  logic [83:0] tx_sample;
  logic [5:0]  tx_valid;

  cap_tx_shaper u_tx_shaper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sym_push        (sym_push),
    .sym_line        (sym_line_held),
    .sym_data        (sym_data_held),
    .sym_ready       (sym_ready),
    .pass_take       (pass_take),
    .pass_line       (pass_line),
    .pass_start      (pass_start),
    .pass_symbol     (pass_symbol),
    .line_in_service (line_in_service),
    .rx_strobe       (rx_strobe),
    .tx_coef_i       (tx_coef_i),
    .tx_coef_q       (tx_coef_q),
    .tx_sample       (tx_sample),
    .tx_valid        (tx_valid),
    .tx_underrun_set (tx_underrun_set),
    .sym_drop_set    (sym_drop_set)
  );

  assign tx0_sample = tx_sample[0*14 +: 14];
  assign tx1_sample = tx_sample[1*14 +: 14];
  assign tx2_sample = tx_sample[2*14 +: 14];
  assign tx3_sample = tx_sample[3*14 +: 14];
  assign tx4_sample = tx_sample[4*14 +: 14];
  assign tx5_sample = tx_sample[5*14 +: 14];
  assign tx0_valid  = tx_valid[0];
  assign tx1_valid  = tx_valid[1];
  assign tx2_valid  = tx_valid[2];
  assign tx3_valid  = tx_valid[3];
  assign tx4_valid  = tx_valid[4];
  assign tx5_valid  = tx_valid[5];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Index j of these arrays is the input of lane j, and index LANES the
  // output of the last lane.
  logic             control_active      [LANES+1];
  logic [LANES-1:0] control_lane_valid  [LANES+1];
  logic [2:0]       control_line        [LANES+1];
  logic [2:0]       control_section     [LANES+1];
  logic [2:0]       control_slot        [LANES+1];
  logic [7:0]       control_address     [LANES+1];
  logic             control_start       [LANES+1];
  logic [13:0]      update_error        [LANES+1];
  logic             update_freeze       [LANES+1];
  logic [3:0]       update_exponent     [LANES+1];
  logic [13:0]      link_entry0         [LANES+1];
  logic [13:0]      link_entry1         [LANES+1];
  logic [35:0]      chain_sum           [LANES+1];
  logic             chain_valid         [LANES];
  logic [2:0]       chain_line          [LANES];
  logic [2:0]       chain_section       [LANES];
  logic             chain_start         [LANES];
  logic             last_accumulate     [LANES];

  logic [83:0] line_error_i;
  logic [83:0] line_error_q;
  logic [47:0] line_decision;
  logic        pass_done;
  logic [2:0]  pass_done_line;
  logic [5:0]  pass_cap64;

  cap_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .line_enable        (line_enable),
    .line_stop          (line_stop),
    .line_cap64         (line_cap64),
    .line_freeze        (line_freeze),
    .line_exponents     (line_exponents),
    .rx_valid           (rx_valid),
    .rx_sample          (rx_sample),
    .line_error_i       (line_error_i),
    .line_error_q       (line_error_q),
    .line_decision      (line_decision),
    .pass_done          (pass_done),
    .pass_done_line     (pass_done_line),
    .pass_take          (pass_take),
    .pass_line          (pass_line),
    .pass_start         (pass_start),
    .pass_symbol        (pass_symbol),
    .rx_strobe          (rx_strobe),
    .rx_overrun_set     (rx_overrun_set),
    .line_in_service    (line_in_service),
    .line_starting      (line_starting),
    .pass_cap64         (pass_cap64),
    .control_active     (control_active[0]),
    .control_lane_valid (control_lane_valid[0]),
    .control_line       (control_line[0]),
    .control_section    (control_section[0]),
    .control_slot       (control_slot[0]),
    .control_address    (control_address[0]),
    .control_start      (control_start[0]),
    .update_error       (update_error[0]),
    .update_freeze      (update_freeze[0]),
    .update_exponent    (update_exponent[0]),
    .link_entry0        (link_entry0[0]),
    .link_entry1        (link_entry1[0])
  );

  // ==========================================================================
  // Tap lanes
  // ==========================================================================

  assign chain_sum[0] = 36'h0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    cap_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .scan_en                (scan_en),
      .scan_mode              (scan_mode),
      .control_in_active      (control_active[lane]),
      .control_in_lane_valid  (control_lane_valid[lane]),
      .control_in_line        (control_line[lane]),
      .control_in_section     (control_section[lane]),
      .control_in_slot        (control_slot[lane]),
      .control_in_address     (control_address[lane]),
      .control_in_start       (control_start[lane]),

      .control_out_active     (control_active[lane+1]),
      .control_out_lane_valid (control_lane_valid[lane+1]),
      .control_out_line       (control_line[lane+1]),
      .control_out_section    (control_section[lane+1]),
      .control_out_slot       (control_slot[lane+1]),
      .control_out_address    (control_address[lane+1]),
      .control_out_start      (control_start[lane+1]),
      .update_in_error        (update_error[lane]),
      .update_in_freeze       (update_freeze[lane]),
      .update_in_exponent     (update_exponent[lane]),
      .update_out_error       (update_error[lane+1]),
      .update_out_freeze      (update_freeze[lane+1]),
      .update_out_exponent    (update_exponent[lane+1]),
      .link_in_entry0         (link_entry0[lane]),
      .link_in_entry1         (link_entry1[lane]),
      .link_out_entry0        (link_entry0[lane+1]),
      .link_out_entry1        (link_entry1[lane+1]),
      .chain_in               (chain_sum[lane]),
      .chain_out              (chain_sum[lane+1]),
      .chain_out_valid        (chain_valid[lane]),
      .chain_out_line         (chain_line[lane]),
      .chain_out_section      (chain_section[lane]),
      .chain_out_start        (chain_start[lane]),
      .pass_last_accumulate   (last_accumulate[lane]),
      .bist_enable            (bist_enable),
      .bist_read              (bist_read),
      .bist_write             (bist_write),
      .bist_address           (bist_address),
      .bist_data              (bist_data),
      .bist_expect            (bist_expect),
      .bist_clear             (bist_clear),
      .memory_fail            (mbist_fail[lane])
    );

  end

  // ==========================================================================
  // Combiner
  // ==========================================================================

  cap_combiner u_combiner (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .chain            (chain_sum[LANES]),
    .chain_valid      (chain_valid[LANES-1]),
    .chain_line       (chain_line[LANES-1]),
    .chain_section    (chain_section[LANES-1]),
    .chain_start      (chain_start[LANES-1]),
    .pass_cap64       (pass_cap64),
    .line_error_i     (line_error_i),
    .line_error_q     (line_error_q),
    .line_decision    (line_decision),
    .pass_done        (pass_done),
    .pass_done_line   (pass_done_line),
    .dec_overflow_set (dec_overflow_set),
    .dec_valid        (dec_valid),
    .dec_line         (dec_line),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement and drive scan_out from then on.
  assign scan_out = 8'h0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The last accumulate of a pass is the final FBQ slot of the highest lane
  // that holds an FBQ tap. At five lanes the last lane holds none, so the
  // count starts one lane earlier and the chain costs one more hop.
  localparam int LAST_TAP_LANE = 15 / ((16 + LANES - 1) / LANES);

  decision_latency : assert property (
    @(posedge clk) $past(last_accumulate[LAST_TAP_LANE], 4) |-> (pass_done || $past(pass_done, 1) || $past(pass_done, 2) || $past(pass_done, 3))
  );

endmodule
