// ============================================================================
// write_index_check.sv  Receive buffer count bounds of the sequencer
// ============================================================================

`ifndef COUNT_MOST
`define COUNT_MOST 4
`endif
`ifndef POP_LEAST
`define POP_LEAST 2
`endif

module write_index_check (
  input logic [5:0] buffer_pop,
  input logic [2:0] buffer_count [6]
);

  always_comb begin
    for (int line = 0; line < 6; line++) begin
      assert (buffer_count[line] <= 3'(`COUNT_MOST));
      if (buffer_pop[line]) begin
        assert (buffer_count[line] >= 3'(`POP_LEAST));
      end
    end
  end

endmodule

bind cap_sequencer write_index_check u_write_index_check (
  .buffer_pop   (buffer_pop),
  .buffer_count (buffer_count)
);
