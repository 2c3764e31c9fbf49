// ============================================================================
// lockstep_harness.sv  Second kadina_cap beside the testbench's own
// ============================================================================

`timescale 1ns/1ps

module lockstep_harness (
  input logic                 clk,
  input logic                 rst_n,
  input logic [5:0][13:0]     rx_sample,
  input logic [5:0]           rx_valid,
  input logic                 sym_valid,
  input logic [2:0]           sym_line,
  input logic [5:0]           sym_data,
  input logic                 dec_ready,
  input logic                 ring_clk,
  input logic                 ring_rst_n,
  input logic [7:0]           ring_in_data,
  input logic                 ring_in_frame,
  input logic                 scan_en,
  input logic                 scan_mode,
  input logic [7:0]           scan_in
);

  logic [5:0][13:0] tx_sample;
  logic [5:0]       tx_valid;
  logic             sym_ready;
  logic             dec_valid;
  logic [2:0]       dec_line;
  logic [5:0]       dec_data;
  logic [7:0]       ring_out_data;
  logic             ring_out_frame;
  logic [7:0]       scan_out;

  before_kadina_cap u_before (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_sample     (rx_sample[0]),
    .rx0_valid      (rx_valid[0]),
    .tx0_sample     (tx_sample[0]),
    .tx0_valid      (tx_valid[0]),
    .rx1_sample     (rx_sample[1]),
    .rx1_valid      (rx_valid[1]),
    .tx1_sample     (tx_sample[1]),
    .tx1_valid      (tx_valid[1]),
    .rx2_sample     (rx_sample[2]),
    .rx2_valid      (rx_valid[2]),
    .tx2_sample     (tx_sample[2]),
    .tx2_valid      (tx_valid[2]),
    .rx3_sample     (rx_sample[3]),
    .rx3_valid      (rx_valid[3]),
    .tx3_sample     (tx_sample[3]),
    .tx3_valid      (tx_valid[3]),
    .rx4_sample     (rx_sample[4]),
    .rx4_valid      (rx_valid[4]),
    .tx4_sample     (tx_sample[4]),
    .tx4_valid      (tx_valid[4]),
    .rx5_sample     (rx_sample[5]),
    .rx5_valid      (rx_valid[5]),
    .tx5_sample     (tx_sample[5]),
    .tx5_valid      (tx_valid[5]),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_line       (sym_line),
    .sym_data       (sym_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_line       (dec_line),
    .dec_data       (dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The compares read both copies at each rising clk edge before any flop
  // updates, so a ring_clk edge at the same instant cannot race them.
  lockstep_compare compare (
    .clk (clk)
  );

endmodule

bind kadina_cap_tb lockstep_harness lockstep (.*);
