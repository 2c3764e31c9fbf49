// ============================================================================
// cap_tx_shaper.sv  Symbol FIFO, transmit shaping and pacing
// ============================================================================

module cap_tx_shaper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sym_push,
  input  logic [2:0]   sym_line,
  input  logic [5:0]   sym_data,
  output logic         sym_ready,

  input  logic         pass_take,
  input  logic [2:0]   pass_line,
  input  logic         pass_start,
  output logic [7:0]   pass_symbol,

  input  logic [5:0]   line_in_service,
  input  logic [5:0]   rx_strobe,
  input  logic [383:0] tx_coef_i,
  input  logic [383:0] tx_coef_q,

  output logic [83:0]  tx_sample,
  output logic [5:0]   tx_valid,
  output logic [5:0]   tx_underrun_set,
  output logic [5:0]   sym_drop_set
);

  localparam int LINES       = 6;
  localparam int FIFO_DEPTH  = 8;
  localparam int HISTORY     = 6;
  localparam int PHASES      = 4;
  localparam int STEPS       = 3;
  localparam int SINCE_BITS  = 10;
  localparam int SPACE_BITS  = SINCE_BITS - 1;
  localparam int ACC_BITS    = 23;

  // The pacing counters run on pacing_clk and everything else on
  // shaper_clk, from the gates at the end of this file.
  logic pacing_clk;
  logic shaper_clk;

  // ==========================================================================
  // Symbol FIFO
  // ==========================================================================

  logic [8:0] fifo_entry [FIFO_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  logic [3:0] fifo_count_next;
  logic       fifo_pop;
  logic       fifo_clk;
  logic [2:0] head_line;
  logic [5:0] head_code;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic       entry_clk;
    logic [8:0] entry_bits;

    cap_clock_gate u_entry_gate (
      .clk         (shaper_clk),
      .enable      (sym_push & (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bits <= {sym_line, sym_data};
    end

    assign fifo_entry[e] = entry_bits;
  end

  assign fifo_pop        = fifo_count != 4'd0;
  assign head_line       = fifo_entry[read_pointer][8:6];
  assign head_code       = fifo_entry[read_pointer][5:0];
  assign fifo_count_next = fifo_count + 4'(sym_push) - 4'(fifo_pop);

  cap_clock_gate u_fifo_gate (
    .clk         (shaper_clk),
    .enable      (sym_push | fifo_pop | ~sym_ready),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // sym_ready reserves room for a transfer at the current edge, which the
  // top's input register delivers only in the next cycle.
  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      sym_ready     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(sym_push);
      read_pointer  <= read_pointer + 3'(fifo_pop);
      fifo_count    <= fifo_count_next;
      sym_ready     <= (5'(fifo_count_next) + 5'(sym_ready)) < 5'(FIFO_DEPTH);
    end
  end

  // ==========================================================================
  // Next-symbol registers
  // ==========================================================================

  logic [5:0] next_code  [LINES];
  logic [5:0] next_valid;
  logic [5:0] taking;
  logic [5:0] starting;
  logic [5:0] store;
  logic [7:0] taken_symbol;
  logic       taken_valid;

  always_comb begin
    taken_symbol = 8'h00;
    taken_valid  = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      taking[l]   = pass_take & ~pass_start & (pass_line == 3'(l));
      starting[l] = pass_take & pass_start & (pass_line == 3'(l));
      if (pass_line == 3'(l)) begin
        taken_symbol = {next_code[l][5:3], 1'b1, next_code[l][2:0], 1'b1};
        taken_valid  = next_valid[l];
      end
    end
  end

  // A register that a pass takes at this edge is free for the FIFO head, so
  // the pass gets the old symbol and the new one stays.
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      logic head_here;
      logic room;
      head_here          = fifo_pop & (head_line == 3'(l));
      room               = ~next_valid[l] | taking[l];
      store[l]           = head_here & line_in_service[l] & room;
      sym_drop_set[l]    = head_here & ~(line_in_service[l] & room);
      tx_underrun_set[l] = taking[l] & ~next_valid[l];
    end
  end

  assign pass_symbol = (taken_valid & ~pass_start) ? taken_symbol : 8'h00;

  for (genvar l = 0; l < LINES; l++) begin : g_next
    logic       next_clk;
    logic [5:0] next_bits;

    cap_clock_gate u_next_gate (
      .clk         (shaper_clk),
      .enable      (store[l]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_bits <= head_code;
    end

    assign next_code[l] = next_bits;
  end

  always_ff @(posedge shaper_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= '0;
    end else begin
      next_valid <= store | (next_valid & ~taking & ~starting);
    end
  end

  // ==========================================================================
  // Engine state
  // ==========================================================================

  // One sample takes three steps of four shift-and-add products. A line's
  // window of six symbols stays fixed while its samples are computed, so a
  // symbol taken before the old samples are done waits in the ahead register.
  logic                       engine_busy;
  logic [1:0]                 engine_step;
  logic [2:0]                 engine_line;
  logic [1:0]                 engine_phase;
  logic signed [ACC_BITS-1:0] accumulator;
  logic                       result_valid;
  logic [2:0]                 result_line;
  logic                       ahead_valid;
  logic [2:0]                 ahead_line;
  logic [7:0]                 ahead_symbol;

  logic [7:0]  window        [LINES][HISTORY];
  logic [2:0]  samples_left  [LINES];
  logic [SPACE_BITS-1:0] countdown [LINES];
  logic [5:0]            since_ended;

  logic       engine_free;
  logic       engine_last;
  logic [5:0] line_active;
  logic [5:0] flushing;
  logic [5:0] due;
  logic [5:0] pick;
  logic       pick_any;
  logic [2:0] pick_line;
  logic [5:0] shift_pass;
  logic [5:0] shift_ahead;
  logic [5:0] window_write;
  logic [5:0] kill;

  // Reads by a three-bit line index use copies padded to eight entries with
  // zeros, which gives indexes 6 and 7 a defined value.
  logic [7:0] line_active_padded;
  logic [7:0] kill_padded;
  logic [2:0] samples_left_padded [8];

  assign engine_last = engine_busy & (engine_step == 2'(STEPS - 1));
  assign engine_free = ~engine_busy | engine_last;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      logic on_engine;
      on_engine       = engine_busy & (engine_line == 3'(l));
      line_active[l]  = (samples_left[l] != 3'd0) | (on_engine & ~engine_last);
      flushing[l]     = ahead_valid & (ahead_line == 3'(l));
      kill[l]         = ~line_in_service[l] | starting[l];
      due[l]          = line_in_service[l] & (samples_left[l] != 3'd0) &
                        ((countdown[l] <= SPACE_BITS'(1)) | flushing[l]);
      shift_pass[l]   = taking[l] & ~line_active[l];
      shift_ahead[l]  = flushing[l] & engine_last & (engine_line == 3'(l)) &
                        (samples_left[l] == 3'd0) & ~kill[l];
      window_write[l] = shift_pass[l] | shift_ahead[l] | starting[l];
    end
  end

  assign line_active_padded = {2'b00, line_active};
  assign kill_padded        = {2'b00, kill};

  always_comb begin
    samples_left_padded = '{default: '0};
    for (int l = 0; l < LINES; l++) begin
      samples_left_padded[l] = samples_left[l];
    end
  end

  // Flushing lines first, then the lowest line that is due.
  always_comb begin
    pick      = '0;
    pick_line = '0;
    pick_any  = 1'b0;
    if (engine_free) begin
      for (int l = LINES - 1; l >= 0; l--) begin
        if (due[l]) begin
          pick_line = 3'(l);
          pick_any  = 1'b1;
        end
      end
      for (int l = LINES - 1; l >= 0; l--) begin
        if (due[l] && flushing[l]) begin
          pick_line = 3'(l);
        end
      end
    end
    for (int l = 0; l < LINES; l++) begin
      pick[l] = pick_any & (pick_line == 3'(l));
    end
  end

  // ==========================================================================
  // Shaping datapath
  // ==========================================================================

  // A level times a coefficient is one shifted and one plain coefficient
  // (3 = 2 + 1, 5 = 4 + 1, 7 = 8 - 1), each row negated by inversion. The
  // rows go straight into the step sum and the inversions' ones are counted
  // into a row of their own, so no product has an adder of its own.
  logic [7:0]                 level_pair  [2];
  logic [15:0]                coef_i_word [2];
  logic [15:0]                coef_q_word [2];
  logic signed [ACC_BITS-1:0] shifted_row [4];
  logic signed [ACC_BITS-1:0] plain_row   [4];
  logic [3:0]                 ones_count;
  logic signed [ACC_BITS-1:0] step_sum;

  // Step s multiplies symbols 2s and 2s+1 back, both rails. The symbols of
  // a step are selected one cycle ahead into level_pair, which keeps the
  // window multiplexer out of the step sum.
  logic [1:0] next_step;
  logic [2:0] next_line;
  logic [7:0] next_pair [2];

  assign next_step = engine_free ? 2'd0 : engine_step + 2'd1;
  assign next_line = engine_free ? pick_line : engine_line;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      next_pair[j] = 8'h00;
      for (int s = 0; s < STEPS; s++) begin
        for (int l = 0; l < LINES; l++) begin
          if (next_step == 2'(s) && next_line == 3'(l)) begin
            next_pair[j] = window[l][2*s + j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      coef_i_word[j] = 16'h0000;
      coef_q_word[j] = 16'h0000;
      for (int s = 0; s < STEPS; s++) begin
        for (int p = 0; p < PHASES; p++) begin
          if (engine_step == 2'(s) && engine_phase == 2'(p)) begin
            coef_i_word[j] = tx_coef_i[(4*(2*s + j) + p)*16 +: 16];
            coef_q_word[j] = tx_coef_q[(4*(2*s + j) + p)*16 +: 16];
          end
        end
      end
    end
  end

  always_comb begin
    ones_count = '0;
    for (int k = 0; k < 4; k++) begin
      logic [15:0]                coefficient;
      logic [3:0]                 level;
      logic [2:0]                 size;
      logic                       negative;
      logic signed [ACC_BITS-1:0] base;
      logic signed [ACC_BITS-1:0] shifted;
      logic                       shifted_negate;
      logic                       plain_negate;

      // rows 0 and 1 are the I rail, rows 2 and 3 the subtracted Q rail
      coefficient = (k < 2) ? coef_i_word[k % 2] : coef_q_word[k % 2];
      level       = (k < 2) ? level_pair[k % 2][7:4] : level_pair[k % 2][3:0];
      negative    = level[3] ^ (k >= 2);
      size        = level[3] ? 3'(-level) : level[2:0];
      base        = ACC_BITS'(signed'(coefficient));

      case (size)
        3'd3:    shifted = base <<< 1;
        3'd5:    shifted = base <<< 2;
        3'd7:    shifted = base <<< 3;
        default: shifted = '0;
      endcase

      shifted_negate = negative & (size != 3'd1) & (size != 3'd0);
      plain_negate   = (size != 3'd0) & (negative ^ (size == 3'd7));

      shifted_row[k] = shifted_negate ? ~shifted : shifted;
      if (size == 3'd0) begin
        plain_row[k] = '0;
      end else begin
        plain_row[k] = plain_negate ? ~base : base;
      end
      ones_count = ones_count + 4'(shifted_negate) + 4'(plain_negate);
    end
  end

  always_comb begin
    step_sum = (engine_step == 2'd0) ? '0 : accumulator;
    for (int k = 0; k < 4; k++) begin
      step_sum = step_sum + shifted_row[k] + plain_row[k];
    end
    step_sum = step_sum + ACC_BITS'(ones_count);
  end

  // ==========================================================================
  // Engine sequencing
  // ==========================================================================

  logic engine_clk;
  logic result_clk;

  cap_clock_gate u_engine_gate (
    .clk         (shaper_clk),
    .enable      (engine_busy | pick_any),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy  <= 1'b0;
      engine_step  <= '0;
      engine_line  <= '0;
      engine_phase <= '0;
      accumulator  <= '0;
      level_pair   <= '{default: '0};
    end else begin
      if (engine_busy) begin
        accumulator <= step_sum;
      end
      if (engine_free) begin
        engine_busy <= pick_any;
        engine_step <= '0;
        if (pick_any) begin
          engine_line  <= pick_line;
          engine_phase <= 2'(3'd4 - samples_left_padded[pick_line]);
        end
      end else begin
        engine_step <= engine_step + 2'd1;
      end
      level_pair <= next_pair;
    end
  end

  cap_clock_gate u_result_gate (
    .clk         (shaper_clk),
    .enable      (engine_busy | result_valid | (|tx_valid)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_line  <= '0;
      tx_valid     <= '0;
    end else begin
      result_valid <= engine_last & ~kill_padded[engine_line];
      result_line  <= engine_line;
      for (int l = 0; l < LINES; l++) begin
        tx_valid[l] <= result_valid & (result_line == 3'(l)) & line_in_service[l];
      end
    end
  end

  // ==========================================================================
  // Rounding and transmit ports
  // ==========================================================================

  logic signed [ACC_BITS-1:0] rounded;
  logic        [13:0]         saturated;

  assign rounded = (accumulator + ACC_BITS'(8)) >>> 4;

  always_comb begin
    if (rounded > ACC_BITS'(8191)) begin
      saturated = 14'h1FFF;
    end else if (rounded < -ACC_BITS'(8192)) begin
      saturated = 14'h2000;
    end else begin
      saturated = rounded[13:0];
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_port
    logic        port_clk;
    logic [13:0] port_bits;

    cap_clock_gate u_port_gate (
      .clk         (shaper_clk),
      .enable      (result_valid & (result_line == 3'(l))),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_bits <= '0;
      end else begin
        port_bits <= saturated;
      end
    end

    assign tx_sample[l*14 +: 14] = port_bits;
  end

  // ==========================================================================
  // Ahead register
  // ==========================================================================

  logic ahead_clk;
  logic ahead_set;
  logic ahead_clear;

  assign ahead_set   = pass_take & ~pass_start & line_active_padded[pass_line];
  assign ahead_clear = ahead_valid & ((|shift_ahead) | kill_padded[ahead_line]);

  // Passes are at least W cycles apart and a flush takes at most five
  // samples of three steps, so the ahead register is free again before the
  // next pass can need it.
  cap_clock_gate u_ahead_gate (
    .clk         (shaper_clk),
    .enable      (ahead_set | ahead_clear),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid  <= 1'b0;
      ahead_line   <= '0;
      ahead_symbol <= '0;
    end else begin
      ahead_valid <= ahead_set;
      if (ahead_set) begin
        ahead_line   <= pass_line;
        ahead_symbol <= pass_symbol;
      end
    end
  end

  // Checked on the free clock. The synchronized reset can release before any
  // reset has been applied, so unknown inputs skip the check as well.
  ahead_free: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$isunknown({ahead_set, ahead_valid, ahead_clear}) |->
      !(ahead_set && ahead_valid && !ahead_clear)
  );

  // ==========================================================================
  // Per-line windows and pacing
  // ==========================================================================

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic                  window_clk;
    logic                  pace_clk;
    logic                  since_clk;
    logic                  spacing_clk;
    logic                  pace_enable;
    logic                  since_full;
    logic [7:0]            window_bits [HISTORY];
    logic [2:0]            left_bits;
    logic [SPACE_BITS-1:0] countdown_bits;
    logic [SPACE_BITS-1:0] spacing_bits;
    logic [SINCE_BITS-1:0] since_bits;
    logic [7:0]            entering;

    // window
    cap_clock_gate u_window_gate (
      .clk         (shaper_clk),
      .enable      (window_write[l]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    assign entering = shift_pass[l] ? pass_symbol : ahead_symbol;

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 0; m < HISTORY; m++) begin
          window_bits[m] <= '0;
        end
      end else if (starting[l]) begin
        for (int m = 0; m < HISTORY; m++) begin
          window_bits[m] <= '0;
        end
      end else begin
        window_bits[0] <= entering;
        for (int m = 1; m < HISTORY; m++) begin
          window_bits[m] <= window_bits[m-1];
        end
      end
    end

    for (genvar m = 0; m < HISTORY; m++) begin : g_slot
      assign window[l][m] = window_bits[m];
    end

    // samples left and spacing countdown
    assign pace_enable = (countdown_bits != '0) | pick[l] | window_write[l] |
                         (kill[l] & (left_bits != 3'd0));

    cap_clock_gate u_pace_gate (
      .clk         (pacing_clk),
      .enable      (pace_enable),
      .test_enable (scan_en),
      .gated_clk   (pace_clk)
    );

    always_ff @(posedge pace_clk or negedge rst_n) begin
      if (!rst_n) begin
        left_bits      <= '0;
        countdown_bits <= '0;
      end else begin
        if (kill[l]) begin
          left_bits <= '0;
        end else if (shift_pass[l] || shift_ahead[l]) begin
          left_bits <= 3'(PHASES);
        end else if (pick[l]) begin
          left_bits <= left_bits - 3'd1;
        end

        if (shift_pass[l] || shift_ahead[l]) begin
          countdown_bits <= '0;
        end else if (pick[l]) begin
          countdown_bits <= spacing_bits;
        end else if (countdown_bits != '0) begin
          countdown_bits <= countdown_bits - SPACE_BITS'(1);
        end
      end
    end

    // receive interval
    assign since_full     = &since_bits;
    assign since_ended[l] = since_full;

    cap_clock_gate u_since_gate (
      .clk         (pacing_clk),
      .enable      (rx_strobe[l] | ~since_full),
      .test_enable (scan_en),
      .gated_clk   (since_clk)
    );

    cap_clock_gate u_spacing_gate (
      .clk         (pacing_clk),
      .enable      (rx_strobe[l]),
      .test_enable (scan_en),
      .gated_clk   (spacing_clk)
    );

    always_ff @(posedge since_clk or negedge rst_n) begin
      if (!rst_n) begin
        since_bits <= '0;
      end else if (rx_strobe[l]) begin
        since_bits <= SINCE_BITS'(1);
      end else begin
        since_bits <= since_bits + SINCE_BITS'(1);
      end
    end

    always_ff @(posedge spacing_clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing_bits <= '0;
      end else begin
        spacing_bits <= since_bits[SINCE_BITS-1:1];
      end
    end

    assign samples_left[l] = left_bits;
    assign countdown[l]    = countdown_bits;
  end

  // ==========================================================================
  // Shaper clock gates
  // ==========================================================================

  // The symbol path changes only while a symbol is pushed or queued, the
  // FIFO is short of room, a pass takes a symbol, a sample is due, computed
  // or sent, or a symbol waits ahead.
  logic shaper_busy;

  assign shaper_busy = sym_push | fifo_pop | ~sym_ready | pass_take | engine_busy | (|due) | result_valid
                     | (|tx_valid) | ahead_valid;

  cap_clock_gate u_shaper_gate (
    .clk         (clk),
    .enable      (shaper_busy),
    .test_enable (scan_en),
    .gated_clk   (shaper_clk)
  );

  // The pacing counters change only while a line has samples or spacing
  // left, a window shifts, or a receive interval is still counting.
  logic       pacing_busy;
  logic [5:0] line_pacing;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_pacing[l] = (samples_left[l] != 3'd0) | (countdown[l] != '0) | rx_strobe[l] | ~since_ended[l];
    end
  end

  assign pacing_busy = pass_take | ahead_valid | (|line_pacing);

  cap_clock_gate u_pacing_gate (
    .clk         (clk),
    .enable      (pacing_busy),
    .test_enable (scan_en),
    .gated_clk   (pacing_clk)
  );

endmodule
