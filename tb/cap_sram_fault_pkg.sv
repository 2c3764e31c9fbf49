// ============================================================================
// cap_sram_fault_pkg.sv  Cell faults set by the testbench
// ============================================================================

`timescale 1ns/1ps

package cap_sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_AT_0,
    FAULT_STUCK_AT_1,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_ADDRESS_ALIAS,
    FAULT_COUPLING_RISE,
    FAULT_COUPLING_FALL
  } fault_kind_t;

  localparam int FAULT_LANES = 8;

  // One fault per lane, indexed by the lane that owns the SRAM. The
  // initializers keep every lane fault-free from a random start.
  fault_kind_t fault_kind    [FAULT_LANES] = '{default: FAULT_NONE};
  int          fault_address [FAULT_LANES] = '{default: 0};
  int          fault_bit     [FAULT_LANES] = '{default: 0};
  int          fault_alias   [FAULT_LANES] = '{default: 0};
  logic        fault_value   [FAULT_LANES] = '{default: 1'b0};

  function automatic void clear_faults();
    for (int lane = 0; lane < FAULT_LANES; lane++) begin
      fault_kind[lane]    = FAULT_NONE;
      fault_address[lane] = 0;
      fault_bit[lane]     = 0;
      fault_alias[lane]   = 0;
      fault_value[lane]   = 1'b0;
    end
  endfunction

endpackage
