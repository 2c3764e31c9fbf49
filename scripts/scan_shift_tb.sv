// ============================================================================
// scan_shift_tb.sv  Shift patterns through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // ==========================================================================
  // Test pins
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en    = 1'b1;
  logic scan_mode  = 1'b1;

  // Chain count, traced lengths and inversions, the other ports and the DUT
  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift at 40 ns and rise together at 20 ns + 40 ns x cycle.
  // Scan inputs change 10 ns after each falling edge and the outputs are read
  // 1 ns before each rising edge.
  localparam realtime HALF_PERIOD = 20ns;
  localparam realtime DRIVE_TIME  = 10ns;
  localparam realtime READ_AHEAD  = 1ns;

  always #(HALF_PERIOD) clk      = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  localparam int RANDOM = 0;
  localparam int ZEROS  = 1;
  localparam int ONES   = 2;

  int unsigned lfsr [CHAINS];
  bit          history [CHAINS][$];
  int          compared [CHAINS];
  int          unknown [CHAINS];
  int          errors [CHAINS][3];
  int          first_error [CHAINS];
  int          phase_end [3];

  function automatic bit next_random(int chain);
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    return lfsr[chain][0];
  endfunction

  function automatic int phase_of(int index);
    if (index < phase_end[RANDOM])
      return RANDOM;
    if (index < phase_end[ZEROS])
      return ZEROS;
    if (index < phase_end[ONES])
      return ONES;
    return RANDOM;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int seed;
    int longest;
    int cycles;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (chain + 1);
      first_error[chain] = -1;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end

    // A random pattern, flushes of zeros and ones, then a random tail that
    // pushes the ones out of the longest chain.
    phase_end[RANDOM] = longest + 64;
    phase_end[ZEROS]  = phase_end[RANDOM] + longest + 32;
    phase_end[ONES]   = phase_end[ZEROS] + longest + 32;
    cycles            = phase_end[ONES] + longest;

    #(DRIVE_TIME);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        case (phase_of(cycle))
          ZEROS:   value = 1'b0;
          ONES:    value = 1'b1;
          default: value = next_random(chain);
        endcase
        history[chain].push_back(value);
        scan_in[chain] = value;
      end

      #(HALF_PERIOD - DRIVE_TIME - READ_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  index;
        bit  expected;
        if (LENGTH[chain] < 0 || cycle < LENGTH[chain])
          continue;
        index    = cycle - LENGTH[chain];
        expected = history[chain][index] ^ INVERTED[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (first_error[chain] < 0)
            first_error[chain] = cycle;
        end else if (scan_out[chain] !== expected) begin
          errors[chain][phase_of(index)]++;
          if (first_error[chain] < 0)
            first_error[chain] = cycle;
        end
      end
      #(READ_AHEAD + HALF_PERIOD + DRIVE_TIME);
    end

    // ========================================================================
    // Results
    // ========================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      if (LENGTH[chain] < 0) begin
        failed++;
        continue;
      end
      pass = compared[chain] > 0 && unknown[chain] == 0
             && errors[chain][RANDOM] == 0 && errors[chain][ZEROS] == 0 && errors[chain][ONES] == 0;
      if (!pass)
        failed++;
      $display("scan chain %0d length %0d compared %0d random_errors %0d zero_errors %0d one_errors %0d unknown %0d first_bad_cycle %0d %s",
               chain, LENGTH[chain], compared[chain], errors[chain][RANDOM], errors[chain][ZEROS],
               errors[chain][ONES], unknown[chain], first_error[chain], pass ? "PASS" : "FAIL");
    end
    $display("scan shift cycles %0d seed %0d", cycles, seed);
    if (failed > 0)
      $error("scan shift: %0d chains failed", failed);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
