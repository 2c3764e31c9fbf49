// ============================================================================
// cap_combiner.sv  Rail sums, slicer, error and decision FIFO
// ============================================================================

module cap_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [35:0] chain,
  input  logic        chain_valid,
  input  logic [2:0]  chain_line,
  input  logic [2:0]  chain_section,
  input  logic        chain_start,
  input  logic [5:0]  pass_cap64,

  output logic [83:0] line_error_i,
  output logic [83:0] line_error_q,
  output logic [47:0] line_decision,
  output logic        pass_done,
  output logic [2:0]  pass_done_line,
  output logic [5:0]  dec_overflow_set,

  output logic        dec_valid,
  output logic [2:0]  dec_line,
  output logic [5:0]  dec_data,
  input  logic        dec_ready
);

  localparam int LINES       = 6;
  localparam int FIFO_STORED = 7;

  // Every flop and gate of the combiner runs on combiner_clk, from the gate
  // at the end of this file.
  logic combiner_clk;

  // ==========================================================================
  // Rail sums
  // ==========================================================================

  // Section totals arrive in pass order RXI, RXQ, ECI, ECQ, FBI, FBQ. Each
  // rail starts from its RX total plus the rounding constant, takes off the
  // EC total, and ends in the cycle of its FB total.
  localparam logic [35:0] ROUNDING = 36'h2000;

  logic        rail_i_clk;
  logic        rail_q_clk;
  logic        output_i_clk;
  logic        output_q_clk;
  logic [35:0] rail_i;
  logic [35:0] rail_q;
  logic [35:0] sum_i;
  logic [35:0] sum_q;
  logic        section_rx;
  logic        section_ec;
  logic        section_fb;
  logic        rail_i_load;
  logic        rail_q_load;
  logic        output_i_load;
  logic        output_q_load;

  assign section_rx = (chain_section[2:1] == 2'b00);
  assign section_ec = (chain_section[2:1] == 2'b01);
  assign section_fb = (chain_section[2:1] == 2'b10);

  assign rail_i_load   = chain_valid & ~chain_section[0] & (section_rx | section_ec);
  assign rail_q_load   = chain_valid & chain_section[0] & (section_rx | section_ec);
  assign output_i_load = chain_valid & ~chain_section[0] & section_fb;
  assign output_q_load = chain_valid & chain_section[0] & section_fb;

  always_comb begin
    if (section_rx) begin
      sum_i = ROUNDING + chain;
      sum_q = ROUNDING + chain;
    end else if (section_ec) begin
      sum_i = rail_i - chain;
      sum_q = rail_q - chain;
    end else begin
      sum_i = rail_i + chain;
      sum_q = rail_q + chain;
    end
  end

  cap_clock_gate u_rail_i_gate (
    .clk         (combiner_clk),
    .enable      (rail_i_load),
    .test_enable (scan_en),
    .gated_clk   (rail_i_clk)
  );

  cap_clock_gate u_rail_q_gate (
    .clk         (combiner_clk),
    .enable      (rail_q_load),
    .test_enable (scan_en),
    .gated_clk   (rail_q_clk)
  );

  always_ff @(posedge rail_i_clk) begin
    rail_i <= sum_i;
  end

  always_ff @(posedge rail_q_clk) begin
    rail_q <= sum_q;
  end

  // rounded rail outputs, saturated to 14 bits
  function automatic logic [13:0] saturate_output(input logic [21:0] shifted);
    if (shifted[21:13] == {9{shifted[21]}}) begin
      saturate_output = shifted[13:0];
    end else begin
      saturate_output = {shifted[21], {13{~shifted[21]}}};
    end
  endfunction

  logic [13:0] output_i;
  logic [13:0] output_q;
  logic        output_valid;
  logic [2:0]  output_line;
  logic        output_start;

  cap_clock_gate u_output_i_gate (
    .clk         (combiner_clk),
    .enable      (output_i_load),
    .test_enable (scan_en),
    .gated_clk   (output_i_clk)
  );

  cap_clock_gate u_output_q_gate (
    .clk         (combiner_clk),
    .enable      (output_q_load),
    .test_enable (scan_en),
    .gated_clk   (output_q_clk)
  );

  always_ff @(posedge output_i_clk) begin
    output_i <= saturate_output(sum_i[35:14]);
  end

  always_ff @(posedge output_q_clk) begin
    output_q     <= saturate_output(sum_q[35:14]);
    output_line  <= chain_line;
    output_start <= chain_start;
  end

  always_ff @(posedge combiner_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= output_q_load;
    end
  end

  // ==========================================================================
  // Slicer and error
  // ==========================================================================

  logic       cap64;
  logic [2:0] code_i;
  logic [2:0] code_q;
  logic [3:0] level_i;
  logic [3:0] level_q;
  logic [13:0] error_i;
  logic [13:0] error_q;
  logic [7:0]  cap64_padded;

  // a = y >>> 11, clipped to the constellation
  function automatic logic [2:0] slice(input logic [2:0] coarse, input logic wide);
    if (wide) begin
      slice = coarse;
    end else if (coarse[2] && (coarse[1:0] != 2'b11) && (coarse[1:0] != 2'b10)) begin
      slice = 3'b110;
    end else if (!coarse[2] && (coarse[1:0] != 2'b00) && (coarse[1:0] != 2'b01)) begin
      slice = 3'b001;
    end else begin
      slice = coarse;
    end
  endfunction

  // The slicer keeps |d x 1024 - y| within 5120 (CAP-16 at full scale), so
  // the difference always fits 14 bits and needs no clip.
  function automatic logic [13:0] slicer_error(input logic [3:0] level, input logic [13:0] value);
    slicer_error = {level, 10'h0} - value;
  endfunction

  // padded copy for the three-bit line index
  assign cap64_padded = {2'b00, pass_cap64};

  assign cap64   = cap64_padded[output_line];
  assign code_i  = slice(output_i[13:11], cap64);
  assign code_q  = slice(output_q[13:11], cap64);
  assign level_i = {code_i, 1'b1};
  assign level_q = {code_q, 1'b1};
  assign error_i = slicer_error(level_i, output_i);
  assign error_q = slicer_error(level_q, output_q);

  // ==========================================================================
  // Per-line error and decision registers
  // ==========================================================================

  // A start pass clears its line's errors and decision and sends nothing.
  for (genvar line = 0; line < LINES; line++) begin : g_line

    logic        line_clk;
    logic [13:0] held_error_i;
    logic [13:0] held_error_q;
    logic [7:0]  held_decision;

    cap_clock_gate u_line_gate (
      .clk         (combiner_clk),
      .enable      (output_valid & (output_line == 3'(line))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      held_error_i  <= output_start ? 14'h0 : error_i;
      held_error_q  <= output_start ? 14'h0 : error_q;
      held_decision <= output_start ? 8'h0 : {level_i, level_q};
    end

    assign line_error_i[line*14 +: 14] = held_error_i;
    assign line_error_q[line*14 +: 14] = held_error_q;
    assign line_decision[line*8 +: 8]  = held_decision;

  end

  assign pass_done      = output_valid;
  assign pass_done_line = output_line;

  // ==========================================================================
  // Decision FIFO
  // ==========================================================================

  // Seven stored entries and the output register hold the eight decisions.
  // The newest entry is written to storage even when it goes straight to
  // the output register, so that storage clocks depend on registers alone.
  logic [8:0] stored [FIFO_STORED];
  logic [8:0] stored_padded [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] stored_count;
  logic       fifo_push;
  logic       fifo_full;
  logic       fifo_accept;
  logic       output_free;
  logic       output_from_storage;
  logic       output_bypass;
  logic       storage_write;
  logic [8:0] new_decision;

  assign new_decision        = {output_line, code_i, code_q};
  assign fifo_push           = output_valid & ~output_start;
  assign fifo_full           = dec_valid & (stored_count == 3'(FIFO_STORED));
  assign fifo_accept         = fifo_push & ~fifo_full;
  assign output_free         = ~dec_valid | dec_ready;
  assign output_from_storage = output_free & (stored_count != 3'd0);
  assign output_bypass       = output_free & (stored_count == 3'd0) & fifo_accept;
  assign storage_write       = fifo_accept & ~output_bypass;

  always_comb begin
    dec_overflow_set = 6'h0;
    if (fifo_push && fifo_full) begin
      dec_overflow_set[output_line] = 1'b1;
    end
  end

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    next_pointer = (pointer == 3'(FIFO_STORED - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  for (genvar index = 0; index < FIFO_STORED; index++) begin : g_stored

    logic       entry_clk;
    logic [8:0] entry;

    cap_clock_gate u_entry_gate (
      .clk         (combiner_clk),
      .enable      (fifo_accept & (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= new_decision;
    end

    assign stored[index] = entry;

  end

  always_ff @(posedge combiner_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      stored_count  <= 3'd0;
    end else begin
      if (storage_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (output_from_storage) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored_count <= stored_count + {2'b00, storage_write} - {2'b00, output_from_storage};
    end
  end

  // The read pointer wraps at 6, and the eighth entry of the padded copy
  // reads as 0.
  always_comb begin
    stored_padded = '{default: '0};
    for (int index = 0; index < FIFO_STORED; index++) begin
      stored_padded[index] = stored[index];
    end
  end

  // output register
  always_ff @(posedge combiner_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (output_free) begin
      dec_valid <= output_from_storage | output_bypass;
    end
  end

  always_ff @(posedge combiner_clk) begin
    if (output_from_storage) begin
      {dec_line, dec_data} <= stored_padded[read_pointer];
    end else if (output_bypass) begin
      {dec_line, dec_data} <= new_decision;
    end
  end

  // ==========================================================================
  // Combiner clock gate
  // ==========================================================================

  // Section totals, a registered rail output and stored or offered
  // decisions are the only sources of change.
  logic combiner_busy;

  assign combiner_busy = chain_valid | output_valid | dec_valid | (stored_count != 3'd0);

  cap_clock_gate u_combiner_gate (
    .clk         (clk),
    .enable      (combiner_busy),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

endmodule
