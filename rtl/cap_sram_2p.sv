// ============================================================================
// cap_sram_2p.sv  Two-port 256x32 SRAM wrapper
// ============================================================================

module cap_sram_2p (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data
);

  logic [31:0] unused_write_port_data;
  logic        macro_bist_enable;
  logic [31:0] macro_bist_data;

  // The tester drives only the functional inputs, so scan_mode holds the
  // BIST enables low through shift and capture.
  assign macro_bist_enable = bist_enable & ~scan_mode;

  // even and odd columns
  assign macro_bist_data = {16{bist_data}};

  // Port A reads and port B writes, on the functional and the BIST inputs
  // alike. Both delay selects stay at 1, the setting the macro is
  // characterized with, and B_BIST_BM is high because the macro writes only
  // the bits under the mask.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_enable),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (macro_bist_data),
    .B_BIST_BM   (32'hffff_ffff)
  );

endmodule
