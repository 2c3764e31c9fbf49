// ============================================================================
// latency_tb.sv  Decision latency measured over a testbench run
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES   = 5;
  localparam int FBQ     = 5;
  localparam int FB_TAPS = 16;
  localparam int WINDOW  = 12;

  // FBQ block size and the highest lane that holds an FBQ tap
  localparam int BLOCK   = (FB_TAPS + LANES - 1) / LANES;
  localparam int HIGHEST = (FB_TAPS - 1) / BLOCK;

  // The lane's control word is registered in S0, and S5 accumulates, so
  // the accumulate of a word seen in S0 after edge e is written at edge e + 6.
  localparam int S0_TO_ACCUMULATE = 6;

  // ==========================================================================
  // Workload
  // ==========================================================================

  kadina_cap_tb bench ();

  // ==========================================================================
  // Measurement
  // ==========================================================================

  int     bound;
  longint edges;
  int     passes;
  int     measured;
  int     worst;
  int     histogram [WINDOW + 1];

  longint      accumulate_edge [6];
  bit          pending         [6];
  int          latency         [6];
  bit          changed         [6];
  logic [13:0] last_error_i    [6];
  logic [13:0] last_error_q    [6];
  logic [7:0]  last_decision   [6];
  bit          chain_seen      [6];
  int          chain_agrees;

  initial begin
    if (!$value$plusargs("bound=%d", bound)) bound = 4;
    edges    = 0;
    passes   = 0;
    measured = 0;
    worst    = -1;
    chain_agrees = 0;
    foreach (histogram[index]) histogram[index] = 0;
    for (int line = 0; line < 6; line++) begin
      pending[line]       = 1'b0;
      changed[line]       = 1'b0;
      latency[line]       = 0;
      last_error_i[line]  = 'x;
      last_error_q[line]  = 'x;
      last_decision[line] = 'x;
    end
  end

  always @(posedge bench.clk) edges++;

  // Sampled between edges, so every register shows what the last edge wrote.
  always @(negedge bench.clk) begin : measure
    logic [2:0] line;

    // last accumulate of a pass in S0 of the highest FBQ lane
    if (bench.dut.g_lane[HIGHEST].u_lane.control_out_active === 1'b1
        && bench.dut.g_lane[HIGHEST].u_lane.control_out_section === 3'(FBQ)
        && bench.dut.g_lane[HIGHEST].u_lane.control_out_slot === 3'(BLOCK - 1)) begin
      line = bench.dut.g_lane[HIGHEST].u_lane.control_out_line;
      if (line < 6) begin
        if (pending[line]) finish_pass(int'(line));
        accumulate_edge[line] = edges + S0_TO_ACCUMULATE;
        pending[line]         = 1'b1;
        changed[line]         = 1'b0;
        chain_seen[line]      = 1'b0;
        latency[line]         = 0;
        passes++;
      end
    end

    // the lane's chain flop takes its FBQ sum one edge after the accumulate
    if (bench.dut.g_lane[HIGHEST].u_lane.chain_out_valid === 1'b1
        && bench.dut.g_lane[HIGHEST].u_lane.chain_out_section === 3'(FBQ)) begin
      line = bench.dut.g_lane[HIGHEST].u_lane.chain_out_line;
      if (line < 6 && pending[line] && !chain_seen[line]) begin
        chain_seen[line] = 1'b1;
        if (edges == accumulate_edge[line] + 1) chain_agrees++;
      end
    end

    // registered decision and error of each line
    for (int index = 0; index < 6; index++) begin
      logic [13:0] error_i;
      logic [13:0] error_q;
      logic [7:0]  decision;
      error_i  = bench.dut.u_combiner.line_error_i[index * 14 +: 14];
      error_q  = bench.dut.u_combiner.line_error_q[index * 14 +: 14];
      decision = bench.dut.u_combiner.line_decision[index * 8 +: 8];
      if (pending[index] && edges >= accumulate_edge[index]
          && (error_i !== last_error_i[index] || error_q !== last_error_q[index]
              || decision !== last_decision[index])) begin
        changed[index] = 1'b1;
        latency[index] = int'(edges - accumulate_edge[index]);
      end
      last_error_i[index]  = error_i;
      last_error_q[index]  = error_q;
      last_decision[index] = decision;
      if (pending[index] && edges > accumulate_edge[index] + WINDOW) finish_pass(index);
    end
  end

  // A pass whose decision and errors all equal the previous ones shows no
  // edge and is left out.
  function automatic void finish_pass(input int line);
    pending[line] = 1'b0;
    if (!changed[line]) return;
    measured++;
    histogram[latency[line]]++;
    if (latency[line] > worst) worst = latency[line];
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    string spread;
    spread = "";
    for (int index = 0; index <= WINDOW; index++)
      if (histogram[index] != 0) spread = {spread, $sformatf(" %0d:%0d", index, histogram[index])};
    $display("lane %0d chain flop holds FBQ one edge after the accumulate in %0d of %0d passes", HIGHEST,
             chain_agrees, passes);
    $display("decision latency over %0d passes (%0d measured), lane %0d ends FBQ: worst %0d cycles, bound %0d, cycles:passes%s",
             passes, measured, HIGHEST, worst, bound, spread);
    if (bench.lanes != LANES) begin
      $display("BENCH FAIL: the design has %0d lanes, this bench is built for %0d", bench.lanes, LANES);
    end else if (bench.errors != 0) begin
      $display("BENCH FAIL: the workload run failed");
    end else if (measured < 100 || measured * 10 < passes * 9) begin
      $display("BENCH FAIL: too few passes measured");
    end else if (chain_agrees != passes) begin
      $display("BENCH FAIL: the accumulate edge taken from S0 disagrees with the chain flop");
    end else if (worst > bound) begin
      $display("BENCH FAIL: decision latency of %0d cycles, over the bound of %0d", worst, bound);
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
