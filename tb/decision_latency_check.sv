// ============================================================================
// decision_latency_check.sv  Decision latency with a reset term
// ============================================================================

// Bound into the testbench by the four-state runs alone: it reaches inside
// the DUT, which sign-off's bench may not do.
module decision_latency_check;

  localparam int BOUND = 4;

  logic clk;
  logic core_rst_n;
  logic last_accumulate;
  logic pass_done;

  assign clk             = kadina_cap_tb.clk;
  assign core_rst_n      = kadina_cap_tb.dut.core_rst_n;
  assign last_accumulate = kadina_cap_tb.dut.last_accumulate[kadina_cap_tb.dut.LAST_TAP_LANE];
  assign pass_done       = kadina_cap_tb.dut.pass_done;

  initial kadina_cap_tb.latency_checker = 1'b1;

  // ==========================================================================
  // Assertion
  // ==========================================================================

  // A core reset at any edge of the attempt drops the pass, and its
  // pass_done with it.
  decision_latency_reset : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1) last_accumulate |-> ##[1:BOUND] pass_done
  ) else kadina_cap_tb.fail($sformatf("decision latency: a last accumulate has no pass_done within %0d edges",
                                      BOUND));

  // RTL's assertion, off for the bench's reset case
  always @(kadina_cap_tb.latency_reset_case)
    if (kadina_cap_tb.latency_reset_case) $assertoff(0, kadina_cap_tb.dut.decision_latency);
    else $asserton(0, kadina_cap_tb.dut.decision_latency);

  // ==========================================================================
  // Counts
  // ==========================================================================

  int waited = -1;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      if (waited >= 0) kadina_cap_tb.latency_cut++;
      waited = -1;
    end else if (waited >= 0) begin
      waited++;
      if (pass_done === 1'b1) begin
        kadina_cap_tb.latency_checked++;
        waited = -1;
      end else if (waited >= BOUND) begin
        waited = -1;
      end
    end
    if (core_rst_n === 1'b1 && last_accumulate === 1'b1) waited = 0;
  end

endmodule

bind kadina_cap_tb decision_latency_check u_decision_latency ();
