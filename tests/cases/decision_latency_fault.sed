# ============================================================================
# decision_latency_fault.sed  Combiner's pass_done one cycle late
# ============================================================================
s/^\(  assign pass_done      = \)output_valid;$/  logic pass_done_late;  always_ff @(posedge clk or negedge rst_n) if (!rst_n) pass_done_late <= 1'b0; else pass_done_late <= output_valid;  \1pass_done_late;/
