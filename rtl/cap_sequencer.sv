// ============================================================================
// cap_sequencer.sv  Receive buffers, line service and pass scheduling
// ============================================================================

module cap_sequencer #(
  parameter int LANES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [5:0]        line_enable,
  input  logic [5:0]        line_stop,
  input  logic [5:0]        line_cap64,
  input  logic [5:0]        line_freeze,
  input  logic [95:0]       line_exponents,

  input  logic [5:0]        rx_valid,
  input  logic [83:0]       rx_sample,

  input  logic [83:0]       line_error_i,
  input  logic [83:0]       line_error_q,
  input  logic [47:0]       line_decision,
  input  logic              pass_done,
  input  logic [2:0]        pass_done_line,

  output logic              pass_take,
  output logic [2:0]        pass_line,
  output logic              pass_start,
  input  logic [7:0]        pass_symbol,

  output logic [5:0]        rx_strobe,
  output logic [5:0]        rx_overrun_set,
  output logic [5:0]        line_in_service,
  output logic [5:0]        line_starting,
  output logic [5:0]        pass_cap64,

  output logic              control_active,
  output logic [LANES-1:0]  control_lane_valid,
  output logic [2:0]        control_line,
  output logic [2:0]        control_section,
  output logic [2:0]        control_slot,
  output logic [7:0]        control_address,
  output logic              control_start,
  output logic [13:0]       update_error,
  output logic              update_freeze,
  output logic [3:0]        update_exponent,

  output logic [13:0]       link_entry0,
  output logic [13:0]       link_entry1
);

  // ==========================================================================
  // Schedule constants
  // ==========================================================================

  localparam int LINES       = 6;
  localparam int BLOCK_RX    = (32 + LANES - 1) / LANES;
  localparam int BLOCK_EC    = (24 + LANES - 1) / LANES;
  localparam int BLOCK_FB    = (16 + LANES - 1) / LANES;
  localparam int PASS_SLOTS  = 2 * (BLOCK_RX + BLOCK_EC + BLOCK_FB);

  // first slot of a lane's block in which the tap exists
  function automatic logic [3:0] first_valid_slot(input int lane, input int block, input int taps);
    int excess;
    excess = ((lane + 1) * block) - taps;
    if (excess < 0) begin
      excess = 0;
    end
    first_valid_slot = 4'(excess);
  endfunction

  function automatic logic [7:0] line_base(input logic [2:0] line);
    line_base = 8'(int'(line) * PASS_SLOTS);
  endfunction

  // ==========================================================================
  // Sequencer clock
  // ==========================================================================

  // The receive buffers run on buffer_clk and everything else on
  // schedule_clk, from the gates at the end of this file.
  logic buffer_clk;
  logic schedule_clk;

  // ==========================================================================
  // Line service state
  // ==========================================================================

  logic [5:0] starting;
  logic [5:0] in_service;
  logic [5:0] busy;
  logic [5:0] stop_pending;
  logic [5:0] stopping;
  logic [5:0] done_line_hit;
  logic [5:0] arbitration_hit;
  logic       arbitrate;
  logic       grant_found;
  logic [2:0] grant_winner;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      done_line_hit[line]   = pass_done & (pass_done_line == 3'(line));
      arbitration_hit[line] = arbitrate & grant_found & (grant_winner == 3'(line));
    end
  end

  // A stop is kept until the line is out of service, because the enable
  // bit can be set again while a pass of the line is still in flight.
  assign stopping = stop_pending | ~line_enable;

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      starting     <= 6'h0;
      in_service   <= 6'h0;
      busy         <= 6'h0;
      stop_pending <= 6'h0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (arbitration_hit[line]) begin
          busy[line] <= 1'b1;
        end else if (done_line_hit[line]) begin
          busy[line] <= 1'b0;
        end

        if (line_stop[line]) begin
          stop_pending[line] <= 1'b1;
        end else if (!starting[line] && !in_service[line]) begin
          stop_pending[line] <= 1'b0;
        end

        if (starting[line]) begin
          if (done_line_hit[line]) begin
            starting[line]   <= 1'b0;
            in_service[line] <= ~stopping[line] & ~line_stop[line];
          end else if (!busy[line] && stopping[line]) begin
            starting[line] <= 1'b0;
          end
        end else if (in_service[line]) begin
          if (stopping[line] && (done_line_hit[line] || !busy[line])) begin
            in_service[line] <= 1'b0;
          end
        end else if (line_enable[line] && !busy[line]) begin
          starting[line] <= 1'b1;
        end
      end
    end
  end

  // stop rule
  for (genvar line = 0; line < LINES; line++) begin : g_stop_check
    stop_honoured: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      stop_pending[line] && !busy[line] && (starting[line] || in_service[line]) |=>
        !starting[line] && !in_service[line]
    );
  end

  assign line_in_service = in_service;
  assign line_starting   = starting;

  // ==========================================================================
  // Receive buffers
  // ==========================================================================

  // Each line keeps its four newest samples oldest first. A pass takes
  // entries 0 and 1, and entries 2 and 3 move down behind them.
  logic [13:0] buffer_oldest [LINES];
  logic [13:0] buffer_second [LINES];
  logic [2:0]  buffer_count [LINES];
  logic [5:0]  buffer_store;
  logic [5:0]  buffer_pop;
  logic [5:0]  buffer_clear;
  logic        take;
  logic [2:0]  take_line;
  logic        take_start;

  assign take       = pass_take;
  assign take_line  = pass_line;
  assign take_start = pass_start;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      buffer_store[line]   = rx_valid[line] & in_service[line] & (buffer_count[line] != 3'd4);
      rx_overrun_set[line] = rx_valid[line] & in_service[line] & (buffer_count[line] == 3'd4);
      buffer_pop[line]     = take & ~take_start & (take_line == 3'(line));
      buffer_clear[line]   = take & take_start & (take_line == 3'(line));
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_buffer

    logic [2:0]  write_index;
    logic [13:0] sample;
    logic [13:0] entry [4];

    assign write_index = buffer_pop[line] ? (buffer_count[line] - 3'd2) : buffer_count[line];
    assign sample      = rx_sample[line*14 +: 14];

    // A gate for each entry, so that entries need no hold path
    for (genvar position = 0; position < 4; position++) begin : g_entry

      logic        take_sample;
      logic        entry_clk;
      logic [13:0] value;

      assign take_sample = buffer_store[line] & (write_index == 3'(position));

      cap_clock_gate u_entry_gate (
        .clk         (buffer_clk),
        .enable      (take_sample | (buffer_pop[line] & (position < 2))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (position < 2) begin : g_shifted
        always_ff @(posedge entry_clk) begin
          value <= take_sample ? sample : entry[position + 2];
        end
      end else begin : g_filled
        always_ff @(posedge entry_clk) begin
          value <= sample;
        end
      end

      assign entry[position] = value;

    end

    assign buffer_oldest[line] = entry[0];
    assign buffer_second[line] = entry[1];

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_count[line] <= 3'd0;
      end else if (buffer_clear[line]) begin
        buffer_count[line] <= 3'd0;
      end else begin
        buffer_count[line] <= buffer_count[line] + {2'b00, buffer_store[line]} - {buffer_pop[line], 1'b0};
      end
    end

  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_strobe <= 6'h0;
    end else begin
      rx_strobe <= buffer_store;
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The winner is registered one slot ahead, so the pass registers load
  // from a flop and passes of different lines follow with no gap. A line
  // may ask again in the cycle in which its decision is written.
  logic [5:0] request;
  logic [7:0] request_padded;
  logic [7:0] starting_padded;
  logic [2:0] last_grant;
  logic       grant_valid;
  logic [2:0] grant_line;
  logic       grant_start;
  logic       pass_active;
  logic       slot_near_end;
  logic       slot_last;
  logic       load_pass;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      request[line] = line_enable[line] & ~stop_pending[line]
                    & (~busy[line] | done_line_hit[line])
                    & ((starting[line] & ~done_line_hit[line]) | (in_service[line] & (buffer_count[line] >= 3'd2)));
    end
  end

  // Reads by a three-bit line index use copies padded to eight entries with
  // zeros, which gives indexes 6 and 7 a defined value.
  assign request_padded  = {2'b00, request};
  assign starting_padded = {2'b00, starting};

  always_comb begin
    logic [2:0] candidate;
    grant_found  = 1'b0;
    grant_winner = last_grant;
    for (int offset = 1; offset <= LINES; offset++) begin
      candidate = (int'(last_grant) + offset >= LINES) ? 3'(int'(last_grant) + offset - LINES) : 3'(int'(last_grant) + offset);
      if (!grant_found && request_padded[candidate]) begin
        grant_found  = 1'b1;
        grant_winner = candidate;
      end
    end
  end

  assign arbitrate = ~grant_valid & (~pass_active | slot_near_end);
  assign load_pass = grant_valid & (~pass_active | slot_last);

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_line  <= 3'd0;
      grant_start <= 1'b0;
      last_grant  <= 3'd5;
    end else if (arbitrate && grant_found) begin
      grant_valid <= 1'b1;
      grant_line  <= grant_winner;
      grant_start <= starting_padded[grant_winner];
      last_grant  <= grant_winner;
    end else if (load_pass) begin
      grant_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Pass registers and slot counter
  // ==========================================================================

  logic        pass_clk;
  logic [2:0]  pass_line_held;
  logic        pass_start_held;
  logic        pass_freeze;
  logic [15:0] pass_exponents;
  logic [13:0] pass_error_i;
  logic [13:0] pass_error_q;
  logic [2:0]  section;
  logic [2:0]  slot;
  logic [7:0]  address;
  logic [2:0]  block_last;
  logic        section_end;
  logic        pass_first_slot;

  // padded per-line fields
  logic [7:0]   freeze_padded;
  logic [127:0] exponents_padded;
  logic [111:0] error_i_padded;
  logic [111:0] error_q_padded;

  assign freeze_padded    = {2'b00, line_freeze};
  assign exponents_padded = {32'h0, line_exponents};
  assign error_i_padded   = {28'h0, line_error_i};
  assign error_q_padded   = {28'h0, line_error_q};

  cap_clock_gate u_pass_gate (
    .clk         (schedule_clk),
    .enable      (load_pass),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_line_held  <= grant_line;
    pass_start_held <= grant_start;
    pass_freeze     <= freeze_padded[grant_line];
    pass_exponents  <= exponents_padded[grant_line*16 +: 16];
    pass_error_i    <= error_i_padded[grant_line*14 +: 14];
    pass_error_q    <= error_q_padded[grant_line*14 +: 14];
  end

  // constellation as sampled at the pass start, read by the slicer
  logic [5:0] cap64_clk;

  for (genvar line = 0; line < LINES; line++) begin : g_cap64

    cap_clock_gate u_cap64_gate (
      .clk         (schedule_clk),
      .enable      (load_pass & (grant_line == 3'(line))),
      .test_enable (scan_en),
      .gated_clk   (cap64_clk[line])
    );

    logic cap64;

    always_ff @(posedge cap64_clk[line]) begin
      cap64 <= line_cap64[line];
    end

    assign pass_cap64[line] = cap64;

  end

  always_comb begin
    case (section)
      3'd0, 3'd1: block_last = 3'(BLOCK_RX - 1);
      3'd2, 3'd3: block_last = 3'(BLOCK_EC - 1);
      default:    block_last = 3'(BLOCK_FB - 1);
    endcase
  end

  assign section_end   = (slot == block_last);
  assign slot_last     = pass_active & (section == 3'd5) & section_end;
  assign slot_near_end = pass_active & (section == 3'd5) & ((slot + 3'd1) >= 3'(BLOCK_FB - 1));

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      section     <= 3'd0;
      slot        <= 3'd0;
      address     <= 8'd0;
    end else if (load_pass) begin
      pass_active <= 1'b1;
      section     <= 3'd0;
      slot        <= 3'd0;
      address     <= line_base(grant_line);
    end else if (pass_active) begin
      pass_active <= ~slot_last;
      section     <= section_end ? section + 3'd1 : section;
      slot        <= section_end ? 3'd0 : slot + 3'd1;
      address     <= address + 8'd1;
    end
  end

  // The pass takes its symbol and samples in its second slot, after the
  // previous pass has sent its last new entries to lane 0.
  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_first_slot <= 1'b0;
      pass_take       <= 1'b0;
    end else begin
      pass_first_slot <= load_pass;
      pass_take       <= pass_first_slot;
    end
  end

  assign pass_line  = pass_line_held;
  assign pass_start = pass_start_held;

  // ==========================================================================
  // Control word to lane 0
  // ==========================================================================

  logic             control_clk;
  logic [13:0]      issued_error;
  logic             issued_freeze;
  logic [3:0]       issued_exponent;
  logic [LANES-1:0] lane_valid;
  logic [13:0]      rail_error;
  logic [13:0]      section_error;
  logic [3:0]       section_exponent;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (section)
        3'd0, 3'd1: lane_valid[lane] = ({1'b0, slot} >= first_valid_slot(lane, BLOCK_RX, 32));
        3'd2, 3'd3: lane_valid[lane] = ({1'b0, slot} >= first_valid_slot(lane, BLOCK_EC, 24));
        default:    lane_valid[lane] = ({1'b0, slot} >= first_valid_slot(lane, BLOCK_FB, 16));
      endcase
    end
  end

  // The echo canceller's estimate is subtracted, so its update takes -e.
  assign rail_error    = section[0] ? pass_error_q : pass_error_i;
  assign section_error = (section[2:1] == 2'b01) ? (14'h0 - rail_error) : rail_error;

  always_comb begin
    case (section)
      3'd0:       section_exponent = pass_exponents[3:0];
      3'd1:       section_exponent = pass_exponents[7:4];
      3'd2, 3'd3: section_exponent = pass_exponents[11:8];
      default:    section_exponent = pass_exponents[15:12];
    endcase
  end

  cap_clock_gate u_control_gate (
    .clk         (schedule_clk),
    .enable      (pass_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_active <= 1'b0;
    end else begin
      control_active <= pass_active;
    end
  end

  always_ff @(posedge control_clk) begin
    control_lane_valid <= pass_start_held ? {LANES{1'b1}} : lane_valid;
    control_line       <= pass_line_held;
    control_section    <= section;
    control_slot       <= slot;
    control_address    <= address;
    control_start      <= pass_start_held;
    issued_error       <= section_error;
    issued_freeze      <= pass_freeze;
    issued_exponent    <= section_exponent;
  end

  // ==========================================================================
  // Update fields to lane 0
  // ==========================================================================

  // The error and the freeze bit reach lane 0 two cycles after the control
  // word and the exponent three cycles after it, when the slot is in the
  // stage that uses them.
  logic [1:0]  update_active;
  logic        delay_clk;
  logic        error_clk;
  logic        exponent_clk;
  logic [13:0] delayed_error;
  logic        delayed_freeze;
  logic [3:0]  delayed_exponent;
  logic [3:0]  later_exponent;

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 2'b00;
    end else begin
      update_active <= {update_active[0], control_active};
    end
  end

  cap_clock_gate u_delay_gate (
    .clk         (schedule_clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  cap_clock_gate u_error_gate (
    .clk         (schedule_clk),
    .enable      (update_active[0]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  cap_clock_gate u_exponent_gate (
    .clk         (schedule_clk),
    .enable      (update_active[1]),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge delay_clk) begin
    delayed_error    <= issued_error;
    delayed_freeze   <= issued_freeze;
    delayed_exponent <= issued_exponent;
  end

  always_ff @(posedge error_clk) begin
    update_error   <= delayed_error;
    update_freeze  <= delayed_freeze;
    later_exponent <= delayed_exponent;
  end

  always_ff @(posedge exponent_clk) begin
    update_exponent <= later_exponent;
  end

  // ==========================================================================
  // New entries for lane 0
  // ==========================================================================

  // Lane 0 receives its two new entries of a section three cycles after the
  // section's first slot leaves the counter, the time at which any lane
  // receives them from the lane before it.
  logic        take_clk;
  logic [13:0] taken_sample_old;
  logic [13:0] taken_sample_new;
  logic [7:0]  taken_symbol;
  logic [7:0]  taken_decision;
  logic [2:0]  entry_begin;
  logic [1:0]  entry_kind [3];
  logic        entry_clk;

  // padded buffers and decisions
  logic [13:0] oldest_padded [8];
  logic [13:0] second_padded [8];
  logic [63:0] decision_padded;

  always_comb begin
    oldest_padded = '{default: '0};
    second_padded = '{default: '0};
    for (int line = 0; line < LINES; line++) begin
      oldest_padded[line] = buffer_oldest[line];
      second_padded[line] = buffer_second[line];
    end
  end

  assign decision_padded = {16'h0, line_decision};

  cap_clock_gate u_take_gate (
    .clk         (schedule_clk),
    .enable      (pass_take & ~pass_start_held),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    taken_sample_old <= oldest_padded[pass_line_held];
    taken_sample_new <= second_padded[pass_line_held];
    taken_symbol     <= pass_symbol;
    taken_decision   <= decision_padded[pass_line_held*8 +: 8];
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_begin <= 3'b000;
    end else begin
      entry_begin <= {entry_begin[1:0], pass_active & ~pass_start_held & (slot == 3'd0)};
    end
  end

  logic kind_clk;

  cap_clock_gate u_kind_gate (
    .clk         (schedule_clk),
    .enable      (pass_active | (|entry_begin)),
    .test_enable (scan_en),
    .gated_clk   (kind_clk)
  );

  always_ff @(posedge kind_clk) begin
    entry_kind[0] <= section[2:1];
    entry_kind[1] <= entry_kind[0];
    entry_kind[2] <= entry_kind[1];
  end

  cap_clock_gate u_entry_gate (
    .clk         (schedule_clk),
    .enable      (entry_begin[2]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    case (entry_kind[2])
      2'b00: begin
        link_entry0 <= taken_sample_old;
        link_entry1 <= taken_sample_new;
      end
      2'b01: begin
        link_entry0 <= {6'h0, taken_symbol};
        link_entry1 <= {6'h0, taken_symbol};
      end
      default: begin
        link_entry0 <= {6'h0, taken_decision};
        link_entry1 <= {6'h0, taken_decision};
      end
    endcase
  end

  // ==========================================================================
  // Sequencer clock gates
  // ==========================================================================

  // A buffer changes only with a stored sample, a pass taking its samples
  // or a strobe to clear.
  logic buffer_busy;

  assign buffer_busy = (|(rx_valid & in_service)) | pass_take | (|rx_strobe);

  cap_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_busy),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // The schedule moves while a grant, a pass or its delayed flags are in
  // flight, when a grant or a decision lands, and while a line is about to
  // start, stop or drop its stop.
  logic [5:0] line_changing;
  logic       schedule_busy;

  assign line_changing = line_stop | (stop_pending & ~starting & ~in_service)
                       | ((starting | in_service) & stopping) | (line_enable & ~starting & ~in_service);

  assign schedule_busy = grant_valid | pass_active | pass_first_slot | pass_take | control_active
                       | (|update_active) | (|entry_begin) | pass_done | (arbitrate & (|request))
                       | (|line_changing);

  cap_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_busy),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

endmodule
