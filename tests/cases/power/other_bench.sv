// ============================================================================
// other_bench.sv  Counter bench dumping the workload's three windows
// ============================================================================

`timescale 1ns/1ps

module other_bench;

  localparam real PERIOD_NS = 7.518;

  logic       clk;
  logic       rst_n;
  logic [7:0] count;
  string      vcd;

  other_counter dut (
    .clk   (clk),
    .rst_n (rst_n),
    .count (count)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Windows as a window file gives them: dumped from each start to each end
  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "other.vcd";
    $dumpfile(vcd);
    rst_n = 1'b0;
    #20.0 rst_n = 1'b1;
    #980.0 $dumpvars(0, other_bench.dut);
    #2000.0 $dumpoff;
    #1000.0 $dumpon;
    #1000.0 $dumpoff;
    #1000.0 $dumpon;
    #1000.0 $dumpoff;
    $display("FIGURE full_from_ns 1000.0");
    $display("FIGURE full_to_ns 3000.0");
    $display("FIGURE two_from_ns 4000.0");
    $display("FIGURE two_to_ns 5000.0");
    $display("FIGURE idle_from_ns 6000.0");
    $display("FIGURE idle_to_ns 7000.0");
    $display("BENCH PASS");
    $finish;
  end

endmodule
