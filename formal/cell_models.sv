// ============================================================================
// cell_models.sv  Logic models of the kit cells in the RTL
// ============================================================================

// clock gate as a latch and an AND gate
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
