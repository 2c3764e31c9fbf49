// ============================================================================
// cap_sram_model.sv  Two-port 256x32 SRAM model with cell faults
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import cap_sram_fault_pkg::*;

  logic [31:0] memory [256];
  logic [31:0] a_read;
  logic [31:0] b_read;
  int          lane;

  // ==========================================================================
  // Lane of this macro
  // ==========================================================================

  // The lane index is taken from the instance path, which holds g_lane[N]
  // in the RTL and, as an escaped name, in the netlists.
  function automatic int lane_of(input string path);
    string key;
    key = "g_lane[";
    for (int index = 0; index + key.len() <= path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key)
        return path.substr(index + key.len(), path.len() - 1).atoi();
    return -1;
  endfunction

  initial lane = lane_of($sformatf("%m"));

  function automatic bit faulty();
    return lane >= 0 && lane < FAULT_LANES && fault_kind[lane] != FAULT_NONE;
  endfunction

  // ==========================================================================
  // Faults
  // ==========================================================================

  function automatic logic [7:0] decode(input logic [7:0] address);
    if (faulty() && fault_kind[lane] == FAULT_ADDRESS_ALIAS && address == 8'(fault_alias[lane]))
      return 8'(fault_address[lane]);
    return address;
  endfunction

  function automatic logic [31:0] stored(input logic [7:0] address, input logic [31:0] old_word,
                                         input logic [31:0] new_word);
    logic [31:0] word;
    int          column;
    word = new_word;
    column = fault_bit[lane];
    if (!faulty() || address != 8'(fault_address[lane])) return word;
    case (fault_kind[lane])
      FAULT_STUCK_AT_0: word[column] = 1'b0;
      FAULT_STUCK_AT_1: word[column] = 1'b1;
      FAULT_NO_RISE:    if (old_word[column] == 1'b0 && new_word[column] == 1'b1) word[column] = 1'b0;
      FAULT_NO_FALL:    if (old_word[column] == 1'b1 && new_word[column] == 1'b0) word[column] = 1'b1;
      FAULT_COUPLING_RISE:
        if (column < 31 && old_word[column] == 1'b0 && new_word[column] == 1'b1) word[column + 1] = fault_value[lane];
      FAULT_COUPLING_FALL:
        if (column < 31 && old_word[column] == 1'b1 && new_word[column] == 1'b0) word[column + 1] = fault_value[lane];
      default: ;
    endcase
    return word;
  endfunction

  function automatic logic [31:0] sensed(input logic [7:0] address, input logic [31:0] word);
    logic [31:0] value;
    value = word;
    if (faulty() && address == 8'(fault_address[lane])) begin
      if (fault_kind[lane] == FAULT_STUCK_AT_0) value[fault_bit[lane]] = 1'b0;
      if (fault_kind[lane] == FAULT_STUCK_AT_1) value[fault_bit[lane]] = 1'b1;
    end
    return value;
  endfunction

  // ==========================================================================
  // Port A
  // ==========================================================================

  wire        a_clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        a_write   = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        a_read_on = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

  always @(posedge a_clock) begin
    logic [7:0]  word_address;
    logic [31:0] merged;
    word_address = decode(a_address);
    merged       = (memory[word_address] & ~a_mask) | (a_data & a_mask);
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      memory[word_address] <= stored(word_address, memory[word_address], merged);
      if (a_read_on == 1'b1) a_read <= merged;
    end else if (a_enable == 1'b1 && a_read_on == 1'b1) begin
      a_read <= sensed(word_address, memory[word_address]);
    end
  end

  assign A_DOUT = a_read;

  // ==========================================================================
  // Port B
  // ==========================================================================

  wire        b_clock   = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  wire        b_write   = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  wire        b_read_on = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;

  always @(posedge b_clock) begin
    logic [7:0]  word_address;
    logic [31:0] merged;
    word_address = decode(b_address);
    merged       = (memory[word_address] & ~b_mask) | (b_data & b_mask);
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      memory[word_address] <= stored(word_address, memory[word_address], merged);
      if (b_read_on == 1'b1) b_read <= merged;
    end else if (b_enable == 1'b1 && b_read_on == 1'b1) begin
      b_read <= sensed(word_address, memory[word_address]);
    end
  end

  assign B_DOUT = b_read;

endmodule
