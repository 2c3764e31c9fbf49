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
  localparam int HELD_DEPTH  = 3;
  localparam int SINCE_BITS  = 10;
  localparam int HALF_BITS   = SINCE_BITS - 1;
  localparam int WAIT_BITS   = 8;
  localparam int ACC_BITS    = 23;

  // Phase 0 is high on txN_valid TX_DELAY edges after the edge that takes
  // receive sample 2n+1. The receive port register and the receive strobe
  // come before the timer loads and the valid register after it.
  localparam int TX_DELAY    = 200;
  localparam int TX_WAIT     = TX_DELAY - 3;

  // A sample is urgent once its cycle is fewer than URGENT cycles away.
  localparam int URGENT      = 32;

  // The receive intervals and release timers run on pacing_clk and
  // everything else on shaper_clk, from the gates at the end of this file.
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
  // window of six symbols stays fixed while its four samples are computed,
  // and symbols taken before that wait in the line's held queue.
  logic                       engine_busy;
  logic [1:0]                 engine_step;
  logic [2:0]                 engine_line;
  logic [1:0]                 engine_phase;
  logic signed [ACC_BITS-1:0] accumulator;
  logic                       result_valid;
  logic [2:0]                 result_line;

  logic [7:0]           window       [LINES][HISTORY];
  logic [2:0]           compute_left [LINES];
  logic [1:0]           held_count   [LINES];
  logic [1:0]           send_phase   [LINES];
  logic [5:0]           port_full;
  logic [5:0]           stage_full;
  logic [5:0]           head_valid;
  logic [5:0]           hurry;
  logic [WAIT_BITS-1:0] head_wait    [LINES];
  logic [HALF_BITS-1:0] countdown    [LINES];
  logic [5:0]           since_ended;

  logic       engine_free;
  logic       engine_last;
  logic [5:0] on_engine;
  logic [5:0] on_result;
  logic [5:0] line_active;
  logic [5:0] kill;
  logic [5:0] room;
  logic [5:0] candidate;
  logic [5:0] urgent;
  logic [5:0] flushing;
  logic [5:0] due;
  logic [5:0] send;
  logic [5:0] send_first;
  logic [5:0] result_here;
  logic [5:0] shift_pass;
  logic [5:0] shift_held;
  logic [5:0] held_push;
  logic [5:0] window_write;
  logic [5:0] pick;
  logic [5:0] pick_mask;
  logic       pick_any;
  logic [2:0] pick_line;

  // Reads by a three-bit line index use copies padded to eight entries with
  // zeros, which gives indexes 6 and 7 a defined value.
  logic [7:0] kill_padded;
  logic [2:0] compute_left_padded [8];

  assign engine_last = engine_busy & (engine_step == 2'(STEPS - 1));
  assign engine_free = ~engine_busy | engine_last;

  // line status
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      logic [2:0] slots_used;
      logic [1:0] compute_phase;
      logic       head_near;
      logic       pace_near;
      on_engine[l]    = engine_busy & (engine_line == 3'(l));
      on_result[l]    = result_valid & (result_line == 3'(l));
      kill[l]         = ~line_in_service[l] | starting[l];
      line_active[l]  = (compute_left[l] != 3'd0) | (on_engine[l] & ~engine_last);
      slots_used      = 3'(port_full[l]) + 3'(stage_full[l]) + 3'(on_engine[l]) + 3'(on_result[l]);
      room[l]         = slots_used < 3'd2;
      candidate[l]    = ~kill[l] & (compute_left[l] != 3'd0) & room[l];
      compute_phase   = 2'(3'd4 - compute_left[l]);
      head_near       = ~head_valid[l] | (head_wait[l] < WAIT_BITS'(URGENT));
      pace_near       = (send_phase[l] == compute_phase) & (countdown[l] < HALF_BITS'(URGENT));
      urgent[l]       = ((compute_phase == 2'd0) ? head_near : pace_near) | hurry[l];
      flushing[l]     = held_count[l] == 2'(HELD_DEPTH);
      result_here[l]  = on_result[l] & ~kill[l];
      shift_pass[l]   = ~kill[l] & ~line_active[l] & (held_count[l] == 2'd0) & taking[l];
      shift_held[l]   = ~kill[l] & ~line_active[l] & (held_count[l] != 2'd0);
      held_push[l]    = ~kill[l] & taking[l] & ~shift_pass[l];
      window_write[l] = shift_pass[l] | shift_held[l] | starting[l];
    end
  end

  // release instants
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      logic first_due;
      logic pace_due;
      first_due     = ~head_valid[l] | (head_wait[l] <= WAIT_BITS'(1));
      pace_due      = hurry[l] | (countdown[l] <= HALF_BITS'(1));
      due[l]        = flushing[l] | ((send_phase[l] == 2'd0) ? first_due : pace_due);
      send[l]       = ~kill[l] & (port_full[l] | stage_full[l]) & due[l];
      send_first[l] = send[l] & (send_phase[l] == 2'd0);
    end
  end

  assign kill_padded = {2'b00, kill};

  always_comb begin
    compute_left_padded = '{default: '0};
    for (int l = 0; l < LINES; l++) begin
      compute_left_padded[l] = compute_left[l];
    end
  end

  // Flushing lines first, then lines whose next sample is near its cycle,
  // then any line with room, each by lowest line.
  always_comb begin
    pick_mask = candidate;
    if ((candidate & urgent) != '0) begin
      pick_mask = candidate & urgent;
    end
    if ((candidate & flushing) != '0) begin
      pick_mask = candidate & flushing;
    end
  end

  always_comb begin
    pick      = '0;
    pick_line = '0;
    pick_any  = engine_free & (candidate != '0);
    for (int l = LINES - 1; l >= 0; l--) begin
      if (pick_mask[l]) begin
        pick_line = 3'(l);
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
          engine_phase <= 2'(3'd4 - compute_left_padded[pick_line]);
        end
      end else begin
        engine_step <= engine_step + 2'd1;
      end
      level_pair <= next_pair;
    end
  end

  cap_clock_gate u_result_gate (
    .clk         (shaper_clk),
    .enable      (engine_busy | result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_line  <= '0;
    end else begin
      result_valid <= engine_last & ~kill_padded[engine_line];
      result_line  <= engine_line;
    end
  end

  // ==========================================================================
  // Rounding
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

  // ==========================================================================
  // Per-line symbols, samples and release timers
  // ==========================================================================

  logic [5:0] shaper_work;
  logic [5:0] pacing_work;

  for (genvar l = 0; l < LINES; l++) begin : g_line

    // held symbols, stored like the window as {aI, aQ, odd level}
    logic [6:0] held_entry [HELD_DEPTH];
    logic [6:0] held_code;
    logic [1:0] held_write;

    assign held_code  = {pass_symbol[7:5], pass_symbol[3:1], pass_symbol[0]};
    assign held_write = shift_held[l] ? held_count[l] - 2'd1 : held_count[l];

    for (genvar e = 0; e < HELD_DEPTH; e++) begin : g_held
      logic       held_clk;
      logic       held_load;
      logic       held_shift;
      logic [6:0] held_bits;

      assign held_load  = held_push[l] & (held_write == 2'(e));
      assign held_shift = shift_held[l] & 1'(e < HELD_DEPTH - 1);

      cap_clock_gate u_held_gate (
        .clk         (shaper_clk),
        .enable      (held_load | held_shift),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      if (e < HELD_DEPTH - 1) begin : g_shifted
        always_ff @(posedge held_clk) begin
          held_bits <= held_load ? held_code : held_entry[e + 1];
        end
      end else begin : g_last
        always_ff @(posedge held_clk) begin
          held_bits <= held_code;
        end
      end

      assign held_entry[e] = held_bits;
    end

    // phases left and held count
    logic       compute_clk;
    logic       compute_enable;
    logic [2:0] left_bits;
    logic [1:0] count_bits;

    assign compute_enable = pick[l] | window_write[l] | held_push[l]
                          | (kill[l] & ((left_bits != 3'd0) | (count_bits != 2'd0)));

    cap_clock_gate u_compute_gate (
      .clk         (shaper_clk),
      .enable      (compute_enable),
      .test_enable (scan_en),
      .gated_clk   (compute_clk)
    );

    always_ff @(posedge compute_clk or negedge rst_n) begin
      if (!rst_n) begin
        left_bits  <= '0;
        count_bits <= '0;
      end else if (kill[l]) begin
        left_bits  <= '0;
        count_bits <= '0;
      end else begin
        if (shift_pass[l] || shift_held[l]) begin
          left_bits <= 3'(PHASES);
        end else if (pick[l]) begin
          left_bits <= left_bits - 3'd1;
        end
        count_bits <= count_bits + 2'(held_push[l]) - 2'(shift_held[l]);
      end
    end

    assign compute_left[l] = left_bits;
    assign held_count[l]   = count_bits;

    // window
    // Levels are odd but for the zero-level pair, so each entry keeps the
    // two codes and one bit for the odd level.
    logic       window_clk;
    logic [6:0] window_bits [HISTORY];
    logic [6:0] entering;

    cap_clock_gate u_window_gate (
      .clk         (shaper_clk),
      .enable      (window_write[l]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    assign entering = shift_pass[l] ? held_code : held_entry[0];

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
      assign window[l][m] = {window_bits[m][6:4], window_bits[m][0], window_bits[m][3:1], window_bits[m][0]};
    end

    // port and stage
    // A computed sample goes to the port when both are empty and to the stage
    // otherwise. The stage moves up once the port has been sent, so the two
    // phases either side of a symbol boundary can leave on adjacent edges.
    logic        output_clk;
    logic        output_enable;
    logic        port_clk;
    logic        stage_clk;
    logic        port_from_result;
    logic        port_from_stage;
    logic        stage_load;
    logic        port_full_bit;
    logic        stage_full_bit;
    logic        valid_bit;
    logic [1:0]  phase_bits;
    logic [13:0] port_bits;
    logic [13:0] stage_bits;

    assign port_from_result = result_here[l] & ~port_full[l] & ~stage_full[l];
    assign port_from_stage  = ~port_full[l] & stage_full[l];
    assign stage_load       = result_here[l] & (port_full[l] | stage_full[l]);
    assign output_enable    = send[l] | result_here[l] | port_from_stage | valid_bit
                            | (kill[l] & (port_full_bit | stage_full_bit | (phase_bits != 2'd0)));

    cap_clock_gate u_output_gate (
      .clk         (shaper_clk),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_bit      <= 1'b0;
        port_full_bit  <= 1'b0;
        stage_full_bit <= 1'b0;
        phase_bits     <= '0;
      end else if (kill[l]) begin
        valid_bit      <= 1'b0;
        port_full_bit  <= 1'b0;
        stage_full_bit <= 1'b0;
        phase_bits     <= '0;
      end else begin
        valid_bit <= send[l];
        if (port_full[l]) begin
          port_full_bit <= ~send[l];
        end else if (stage_full[l]) begin
          port_full_bit <= ~send[l];
        end else begin
          port_full_bit <= result_here[l];
        end
        stage_full_bit <= (stage_full[l] & port_full[l]) | stage_load;
        phase_bits     <= phase_bits + 2'(send[l]);
      end
    end

    assign port_full[l]  = port_full_bit;
    assign stage_full[l] = stage_full_bit;
    assign send_phase[l] = phase_bits;
    assign tx_valid[l]   = valid_bit;

    cap_clock_gate u_port_gate (
      .clk         (shaper_clk),
      .enable      (port_from_result | port_from_stage),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_bits <= '0;
      end else begin
        port_bits <= port_from_stage ? stage_bits : saturated;
      end
    end

    cap_clock_gate u_stage_gate (
      .clk         (shaper_clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_bits <= saturated;
    end

    assign tx_sample[l*14 +: 14] = port_bits;

    // receive interval
    logic                  since_clk;
    logic                  since_full;
    logic [SINCE_BITS-1:0] since_bits;

    assign since_full     = &since_bits;
    assign since_ended[l] = since_full;

    cap_clock_gate u_since_gate (
      .clk         (pacing_clk),
      .enable      (rx_strobe[l] | ~since_full),
      .test_enable (scan_en),
      .gated_clk   (since_clk)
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

    // release timers
    // The second sample of each receive pair loads a timer with the wait to
    // phase 0 and the pair's half interval. A pair that finds both timers in
    // use takes the older one, whose symbol is then counted as untimed and
    // sent as soon as it is computed. Outside the rated load this keeps the
    // newest pairs timed, so the line is back on its cycles within two pairs.
    logic                 pointer_clk;
    logic                 pointer_enable;
    logic [1:0]           timer_valid;
    logic [WAIT_BITS-1:0] timer_wait [2];
    logic [HALF_BITS-1:0] timer_half [2];
    logic                 timer_head;
    logic                 timer_tail;
    logic                 parity;
    logic [2:0]           untimed;
    logic                 pair_end;
    logic                 pop_timer;
    logic                 pop_untimed;
    logic                 drop_timer;
    logic [HALF_BITS-1:0] first_half;
    logic [1:0]           timer_counting;

    assign pair_end    = rx_strobe[l] & parity & ~kill[l];
    assign pop_untimed = send_first[l] & (untimed != 3'd0);
    assign pop_timer   = send_first[l] & (untimed == 3'd0) & timer_valid[timer_head];
    assign drop_timer  = pair_end & (&timer_valid) & ~pop_timer;

    assign head_valid[l] = (untimed == 3'd0) & timer_valid[timer_head];
    assign head_wait[l]  = timer_wait[timer_head];

    assign first_half    = head_valid[l] ? timer_half[timer_head] : '0;

    for (genvar e = 0; e < 2; e++) begin : g_timer
      logic                 timer_clk;
      logic                 half_clk;
      logic                 load;
      logic                 pop;
      logic                 live_bit;
      logic [WAIT_BITS-1:0] wait_bits;
      logic [HALF_BITS-1:0] half_bits;

      assign load              = pair_end & (timer_tail == 1'(e));
      assign pop               = pop_timer & (timer_head == 1'(e));
      assign timer_counting[e] = live_bit & (wait_bits != '0);

      cap_clock_gate u_timer_gate (
        .clk         (pacing_clk),
        .enable      (load | pop | timer_counting[e] | (kill[l] & live_bit)),
        .test_enable (scan_en),
        .gated_clk   (timer_clk)
      );

      always_ff @(posedge timer_clk or negedge rst_n) begin
        if (!rst_n) begin
          live_bit  <= 1'b0;
          wait_bits <= '0;
        end else if (kill[l]) begin
          live_bit  <= 1'b0;
          wait_bits <= '0;
        end else if (load) begin
          live_bit  <= 1'b1;
          wait_bits <= WAIT_BITS'(TX_WAIT);
        end else if (pop) begin
          live_bit  <= 1'b0;
          wait_bits <= '0;
        end else begin
          wait_bits <= wait_bits - WAIT_BITS'(wait_bits != '0);
        end
      end

      cap_clock_gate u_half_gate (
        .clk         (pacing_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk or negedge rst_n) begin
        if (!rst_n) begin
          half_bits <= '0;
        end else begin
          half_bits <= since_bits[SINCE_BITS-1:1];
        end
      end

      assign timer_valid[e] = live_bit;
      assign timer_wait[e]  = wait_bits;
      assign timer_half[e]  = half_bits;
    end

    assign pointer_enable = rx_strobe[l] | send_first[l]
                          | (kill[l] & (timer_head | timer_tail | parity | (untimed != 3'd0)));

    cap_clock_gate u_pointer_gate (
      .clk         (pacing_clk),
      .enable      (pointer_enable),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_head <= 1'b0;
        timer_tail <= 1'b0;
        parity     <= 1'b0;
        untimed    <= '0;
      end else if (kill[l]) begin
        timer_head <= 1'b0;
        timer_tail <= 1'b0;
        parity     <= 1'b0;
        untimed    <= '0;
      end else begin
        timer_head <= timer_head ^ (pop_timer | drop_timer);
        timer_tail <= timer_tail ^ pair_end;
        parity     <= parity ^ rx_strobe[l];
        untimed    <= untimed + 3'(drop_timer) - 3'(pop_untimed);
      end
    end

    // phase spacing
    logic                 pace_clk;
    logic                 pace_half_clk;
    logic [HALF_BITS-1:0] countdown_bits;
    logic [HALF_BITS-1:0] pace_half;
    logic [HALF_BITS-1:0] reload;

    always_comb begin
      case (send_phase[l])
        2'd0:    reload = first_half;
        2'd3:    reload = '0;
        default: reload = pace_half;
      endcase
    end

    cap_clock_gate u_pace_gate (
      .clk         (pacing_clk),
      .enable      (send[l] | (countdown_bits != '0)),
      .test_enable (scan_en),
      .gated_clk   (pace_clk)
    );

    always_ff @(posedge pace_clk or negedge rst_n) begin
      if (!rst_n) begin
        countdown_bits <= '0;
      end else if (kill[l]) begin
        countdown_bits <= '0;
      end else if (send[l]) begin
        countdown_bits <= reload;
      end else begin
        countdown_bits <= countdown_bits - HALF_BITS'(1);
      end
    end

    cap_clock_gate u_pace_half_gate (
      .clk         (pacing_clk),
      .enable      (send_first[l]),
      .test_enable (scan_en),
      .gated_clk   (pace_half_clk)
    );

    always_ff @(posedge pace_half_clk or negedge rst_n) begin
      if (!rst_n) begin
        pace_half <= '0;
      end else begin
        pace_half <= first_half;
      end
    end

    assign countdown[l] = countdown_bits;

    // A symbol whose last phase would not leave before the next symbol's
    // phase 0 is outside the rated load, and its remaining phases are sent
    // as soon as they can be, so the next symbol keeps its cycle.
    logic [HALF_BITS+1:0] remaining;
    logic [HALF_BITS+1:0] still_paced;

    always_comb begin
      case (send_phase[l])
        2'd1:    still_paced = {1'b0, pace_half, 1'b0};
        2'd2:    still_paced = {2'b00, pace_half};
        default: still_paced = '0;
      endcase
    end

    assign remaining = still_paced + {2'b00, countdown_bits};
    assign hurry[l]  = (send_phase[l] != 2'd0) & head_valid[l] & (remaining >= {3'b000, head_wait[l]});

    // coarse gate terms
    assign shaper_work[l] = shift_held[l] | send[l] | port_from_stage | valid_bit
                          | (kill[l] & ((left_bits != 3'd0) | (count_bits != 2'd0)))
                          | (kill[l] & (port_full_bit | stage_full_bit | (phase_bits != 2'd0)));
    assign pacing_work[l] = rx_strobe[l] | ~since_full | send[l] | (countdown_bits != '0) | (timer_counting != 2'b00)
                          | (kill[l] & ((timer_valid != 2'b00) | timer_head | timer_tail | parity | (untimed != 3'd0)));

    // Checked on the free clock, like the checks below.
    untimed_free: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      !$isunknown({drop_timer, pop_untimed, untimed}) |->
        !(drop_timer && !pop_untimed && untimed == 3'd7)
    );

  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The synchronized reset can release before any reset has been applied, so
  // unknown inputs skip the checks as well. A line's next pass comes at least
  // W + LANES + 10 cycles after its last, and a flushing line sends its four
  // samples well within that, so the held queue always has room for it.
  held_free: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$isunknown({held_push, shift_held, flushing}) |->
      (held_push & flushing & ~shift_held) == '0
  );

  // A line is picked only with room for its result in the port or the stage.
  slot_free: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$isunknown({result_here, port_full, stage_full}) |->
      (result_here & port_full & stage_full) == '0
  );

  // ==========================================================================
  // Shaper clock gates
  // ==========================================================================

  // The symbol path changes only while a symbol is pushed or queued, the
  // FIFO is short of room, a pass takes a symbol, the engine runs, a held
  // symbol moves up, a sample is stored, moved or sent, or a line that leaves
  // service still holds state.
  logic shaper_busy;

  assign shaper_busy = sym_push | fifo_pop | ~sym_ready | pass_take | engine_busy | pick_any | result_valid
                     | (|shaper_work);

  cap_clock_gate u_shaper_gate (
    .clk         (clk),
    .enable      (shaper_busy),
    .test_enable (scan_en),
    .gated_clk   (shaper_clk)
  );

  // The pacing counters change only while a receive interval is counting, a
  // release timer or phase spacing runs, a sample is sent, or a line that
  // leaves service still holds a timer.
  logic pacing_busy;

  assign pacing_busy = |pacing_work;

  cap_clock_gate u_pacing_gate (
    .clk         (clk),
    .enable      (pacing_busy),
    .test_enable (scan_en),
    .gated_clk   (pacing_clk)
  );

endmodule
