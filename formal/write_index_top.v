// ============================================================================
// write_index_top.v  Free-input harness of the sequencer proof
// ============================================================================

module write_index_top (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [5:0]   line_enable,
  input  [5:0]   line_stop,
  input  [5:0]   line_cap64,
  input  [5:0]   line_freeze,
  input  [95:0]  line_exponents,
  input  [5:0]   rx_valid,
  input  [83:0]  rx_sample,
  input  [83:0]  line_error_i,
  input  [83:0]  line_error_q,
  input  [47:0]  line_decision,
  input          pass_done,
  input  [2:0]   pass_done_line,
  input  [7:0]   pass_symbol
);

  always @* begin
    if ($initstate) assume (!rst_n);
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
  end

  cap_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .line_enable    (line_enable),
    .line_stop      (line_stop),
    .line_cap64     (line_cap64),
    .line_freeze    (line_freeze),
    .line_exponents (line_exponents),
    .rx_valid       (rx_valid),
    .rx_sample      (rx_sample),
    .line_error_i   (line_error_i),
    .line_error_q   (line_error_q),
    .line_decision  (line_decision),
    .pass_done      (pass_done),
    .pass_done_line (pass_done_line),
    .pass_take      (),
    .pass_line      (),
    .pass_start     (),
    .pass_symbol    (pass_symbol),
    .rx_strobe      (),
    .rx_overrun_set (),
    .line_in_service(),
    .line_starting  (),
    .pass_cap64     (),
    .control_active (),
    .control_lane_valid (),
    .control_line   (),
    .control_section(),
    .control_slot   (),
    .control_address(),
    .control_start  (),
    .update_error   (),
    .update_freeze  (),
    .update_exponent(),
    .link_entry0    (),
    .link_entry1    ()
  );

endmodule
