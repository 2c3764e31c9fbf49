// ============================================================================
// cap_mbist.sv  Memory test controller, March C- on two backgrounds
// ============================================================================

module cap_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  output logic       running,
  output logic       done,

  output logic       bist_enable,
  output logic       bist_read,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic [1:0] bist_data,
  output logic [1:0] bist_expect,
  output logic       bist_clear
);

  // ==========================================================================
  // Elements
  // ==========================================================================

  localparam logic [2:0] M0 = 3'd0;
  localparam logic [2:0] M1 = 3'd1;
  localparam logic [2:0] M2 = 3'd2;
  localparam logic [2:0] M3 = 3'd3;
  localparam logic [2:0] M4 = 3'd4;
  localparam logic [2:0] M5 = 3'd5;

  logic       mbist_clk;
  logic       setup;
  logic       draining;
  logic [1:0] drain_count;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] index;

  // ==========================================================================
  // Operation of the cycle
  // ==========================================================================

  logic operating;
  logic element_pair;
  logic element_down;
  logic operation_write;
  logic operation_value;
  logic pattern_even;
  logic pattern_odd;

  assign operating    = bist_enable & ~setup & ~draining;
  assign element_pair = (element != M0) & (element != M5);
  assign element_down = (element == M3) | (element == M4);

  // M0 writes, M5 reads, and M1 to M4 read then write each word.
  assign operation_write = (element == M0) | (element_pair & second);

  // Value 0 is the background, 1 its complement. M2 and M4 read 1 and
  // write 0, M1 and M3 the other way round.
  always_comb begin
    case (element)
      M1, M3:  operation_value = second;
      M2, M4:  operation_value = ~second;
      default: operation_value = 1'b0;
    endcase
  end

  // The alternating background holds 1 in the even columns.
  assign pattern_even = operation_value ^ background;
  assign pattern_odd  = operation_value;

  assign bist_read    = operating & ~operation_write;
  assign bist_write   = operating & operation_write;
  assign bist_address = element_down ? ~index : index;
  assign bist_data    = {pattern_odd, pattern_even};
  assign bist_expect  = {pattern_odd, pattern_even};
  assign bist_clear   = setup;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic word_done;
  logic element_done;
  logic last_operation;

  assign word_done      = ~element_pair | second;
  assign element_done   = word_done & (index == 8'hff);
  assign last_operation = element_done & (element == M5) & background;

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      done        <= 1'b0;
      bist_enable <= 1'b0;
      setup       <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      background  <= 1'b0;
      element     <= M0;
      second      <= 1'b0;
      index       <= '0;
    end else if (start) begin
      running     <= 1'b1;
      done        <= 1'b0;
      bist_enable <= 1'b1;
      setup       <= 1'b1;
      draining    <= 1'b0;
      drain_count <= '0;
      background  <= 1'b0;
      element     <= M0;
      second      <= 1'b0;
      index       <= '0;
    end else if (setup) begin
      setup <= 1'b0;
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd0) begin
        bist_enable <= 1'b0;
      end
      if (drain_count == 2'd2) begin
        draining <= 1'b0;
        running  <= 1'b0;
        done     <= 1'b1;
      end
    end else if (operating) begin
      if (element_pair) begin
        second <= ~second;
      end
      if (word_done) begin
        index <= index + 8'd1;
      end
      if (last_operation) begin
        draining <= 1'b1;
      end else if (element_done && element == M5) begin
        background <= 1'b1;
        element    <= M0;
      end else if (element_done) begin
        element <= element + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  cap_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (start | running),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

endmodule
