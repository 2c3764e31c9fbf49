// ============================================================================
// cap_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module cap_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan mode drives the reset straight from the port so that the
  // tester controls every flop's reset directly. The bypass is one kit mux
  // cell, because a choice built of gates may glitch when scan_mode and the
  // reset change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (held),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
