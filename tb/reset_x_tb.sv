// ============================================================================
// reset_x_tb.sv  Known control outputs through and after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  SETTLE_CYCLES = 4;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  ERROR_LIMIT   = 20;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic [5:0][13:0] tx_sample;
  logic [5:0]       tx_valid;
  logic             sym_ready;
  logic             dec_valid;
  logic [2:0]       dec_line;
  logic [5:0]       dec_data;
  logic [7:0]       ring_out_data;
  logic             ring_out_frame;
  logic [7:0]       scan_out;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // every input idle
  kadina_cap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_sample     (14'h0000),
    .rx0_valid      (1'b0),
    .tx0_sample     (tx_sample[0]),
    .tx0_valid      (tx_valid[0]),
    .rx1_sample     (14'h0000),
    .rx1_valid      (1'b0),
    .tx1_sample     (tx_sample[1]),
    .tx1_valid      (tx_valid[1]),
    .rx2_sample     (14'h0000),
    .rx2_valid      (1'b0),
    .tx2_sample     (tx_sample[2]),
    .tx2_valid      (tx_valid[2]),
    .rx3_sample     (14'h0000),
    .rx3_valid      (1'b0),
    .tx3_sample     (tx_sample[3]),
    .tx3_valid      (tx_valid[3]),
    .rx4_sample     (14'h0000),
    .rx4_valid      (1'b0),
    .tx4_sample     (tx_sample[4]),
    .tx4_valid      (tx_valid[4]),
    .rx5_sample     (14'h0000),
    .rx5_valid      (1'b0),
    .tx5_sample     (tx_sample[5]),
    .tx5_valid      (tx_valid[5]),
    .sym_valid      (1'b0),
    .sym_ready      (sym_ready),
    .sym_line       (3'd0),
    .sym_data       (6'd0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_line       (dec_line),
    .dec_data       (dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    errors;
  int    checked;
  int    not_low;
  int    unknown;
  string phase;

  // core checks: 0 none, 1 outputs low (rst_n asserted), 2 outputs known
  int core_check;
  int ring_check;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR at %0.1f ns (%s): %s", $realtime, phase, message);
  endfunction

  always @(posedge clk) begin : core_outputs
    if (core_check == 1) begin
      if (sym_ready !== 1'b0 || dec_valid !== 1'b0 || tx_valid !== 6'b000000) begin
        fail($sformatf("sym_ready %b, dec_valid %b, tx_valid %b while rst_n is low", sym_ready, dec_valid, tx_valid));
        not_low++;
      end
      checked++;
    end else if (core_check == 2) begin
      if ($isunknown({sym_ready, dec_valid, tx_valid})) begin
        fail($sformatf("sym_ready %b, dec_valid %b, tx_valid %b unknown after reset", sym_ready, dec_valid,
                       tx_valid));
        unknown++;
      end
      checked++;
    end
  end

  // The SRAMs' BIST enables count as control outputs too, since a stray
  // one takes the macro away from its functional inputs.
  localparam int LANES = 5;

  logic [LANES-1:0][5:0] bist_controls;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bist_probe
    assign bist_controls[lane] = {dut.g_lane[lane].u_lane.u_sram.u_macro.A_BIST_EN,
                                  dut.g_lane[lane].u_lane.u_sram.u_macro.B_BIST_EN,
                                  dut.g_lane[lane].u_lane.u_sram.u_macro.A_BIST_MEN,
                                  dut.g_lane[lane].u_lane.u_sram.u_macro.A_BIST_REN,
                                  dut.g_lane[lane].u_lane.u_sram.u_macro.B_BIST_MEN,
                                  dut.g_lane[lane].u_lane.u_sram.u_macro.B_BIST_WEN};
  end

  always @(posedge clk) begin : bist_outputs
    if (core_check == 1) begin
      if (bist_controls !== '0) begin
        fail($sformatf("SRAM BIST enables %b while rst_n is low", bist_controls));
        not_low++;
      end
      checked++;
    end else if (core_check == 2) begin
      if ($isunknown(bist_controls)) begin
        fail($sformatf("SRAM BIST enables %b unknown after reset", bist_controls));
        unknown++;
      end
      checked++;
    end
  end

  always @(posedge ring_clk) begin : ring_outputs
    if (ring_check == 1) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) begin
        fail($sformatf("ring_out_frame %b, ring_out_data %h while ring_rst_n is low", ring_out_frame, ring_out_data));
        not_low++;
      end
      checked++;
    end else if (ring_check == 2) begin
      if ($isunknown(ring_out_frame)) begin
        fail("ring_out_frame unknown after reset");
        unknown++;
      end
      checked++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The checks start from the second edge of each clock after a reset
  // falls, and from the few cycles after its release.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1.0;
    core_check = 1;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #2.0;
    core_check = 0;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    #1.0;
    core_check = 2;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1.0;
    ring_check = 1;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #7.0;
    ring_check = 0;
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    #1.0;
    ring_check = 2;
  endtask

  initial begin : watchdog
    #1_000_000;
    fail("watchdog: the run did not finish in 1 ms");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    errors     = 0;
    checked    = 0;
    not_low    = 0;
    unknown    = 0;
    core_check = 0;
    ring_check = 0;

    // power-up with both resets
    phase      = "power-up";
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #1.0;
    fork
      assert_core_reset();
      assert_ring_reset();
    join
    repeat (3) @(posedge ring_clk);
    fork
      release_ring_reset();
      release_core_reset();
    join
    phase = "idle after both resets";
    repeat (IDLE_CYCLES) @(posedge clk);

    // each reset alone
    phase = "core reset alone";
    assert_core_reset();
    repeat (20) @(posedge clk);
    release_core_reset();
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    phase = "ring reset alone";
    assert_ring_reset();
    repeat (5) @(posedge ring_clk);
    release_ring_reset();
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    phase = "end";
    $display("%0d output samples checked: %0d not low in reset, %0d unknown after reset", checked, not_low, unknown);
    if (errors == 0 && checked > IDLE_CYCLES) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
