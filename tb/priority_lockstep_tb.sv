// ============================================================================
// priority_lockstep_tb.sv  Shaper priority variant against the RTL
// ============================================================================

`timescale 1ns/1ps

module priority_lockstep_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES       = 6;
  localparam int RECORD      = 4096;
  localparam int TX_DELAY    = 200;
  localparam int RATED_LEAST = 56;
  localparam int RATED_MOST  = 1023;
  localparam int PAIR_LEAST  = 210;
  localparam int ERROR_LIMIT = 20;

  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ  = 8'h80;

  // rounds of symbol boundaries in step, then random pairs of each line
  localparam int BOUNDARY_ROUNDS = 160;
  localparam int RANDOM_PAIRS    = 240;

  // short intervals of the symbol after a boundary
  localparam int SHORT_INTERVALS [8] = '{56, 58, 60, 64, 80, 100, 120, 140};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real period_ns;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic [LINES-1:0][13:0] rx_sample;
  logic [LINES-1:0]       rx_valid;
  logic                   sym_valid;
  logic [2:0]             sym_line;
  logic [5:0]             sym_data;
  logic [7:0]             ring_in_data;
  logic                   ring_in_frame;
  logic                   scan_mode;

  // RTL outputs
  logic [LINES-1:0][13:0] tx_sample;
  logic [LINES-1:0]       tx_valid;
  logic                   sym_ready;
  logic                   dec_valid;
  logic [2:0]             dec_line;
  logic [5:0]             dec_data;
  logic [7:0]             ring_out_data;
  logic                   ring_out_frame;
  logic [7:0]             scan_out;

  // variant outputs
  logic [LINES-1:0][13:0] other_tx_sample;
  logic [LINES-1:0]       other_tx_valid;
  logic                   other_sym_ready;
  logic                   other_dec_valid;
  logic [2:0]             other_dec_line;
  logic [5:0]             other_dec_data;
  logic [7:0]             other_ring_out_data;
  logic                   other_ring_out_frame;
  logic [7:0]             other_scan_out;

  kadina_cap u_rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_sample     (rx_sample[0]),
    .rx0_valid      (rx_valid[0]),
    .tx0_sample     (tx_sample[0]),
    .tx0_valid      (tx_valid[0]),
    .rx1_sample     (rx_sample[1]),
    .rx1_valid      (rx_valid[1]),
    .tx1_sample     (tx_sample[1]),
    .tx1_valid      (tx_valid[1]),
    .rx2_sample     (rx_sample[2]),
    .rx2_valid      (rx_valid[2]),
    .tx2_sample     (tx_sample[2]),
    .tx2_valid      (tx_valid[2]),
    .rx3_sample     (rx_sample[3]),
    .rx3_valid      (rx_valid[3]),
    .tx3_sample     (tx_sample[3]),
    .tx3_valid      (tx_valid[3]),
    .rx4_sample     (rx_sample[4]),
    .rx4_valid      (rx_valid[4]),
    .tx4_sample     (tx_sample[4]),
    .tx4_valid      (tx_valid[4]),
    .rx5_sample     (rx_sample[5]),
    .rx5_valid      (rx_valid[5]),
    .tx5_sample     (tx_sample[5]),
    .tx5_valid      (tx_valid[5]),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_line       (sym_line),
    .sym_data       (sym_data),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_line       (dec_line),
    .dec_data       (dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  variant_kadina_cap u_variant (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_sample     (rx_sample[0]),
    .rx0_valid      (rx_valid[0]),
    .tx0_sample     (other_tx_sample[0]),
    .tx0_valid      (other_tx_valid[0]),
    .rx1_sample     (rx_sample[1]),
    .rx1_valid      (rx_valid[1]),
    .tx1_sample     (other_tx_sample[1]),
    .tx1_valid      (other_tx_valid[1]),
    .rx2_sample     (rx_sample[2]),
    .rx2_valid      (rx_valid[2]),
    .tx2_sample     (other_tx_sample[2]),
    .tx2_valid      (other_tx_valid[2]),
    .rx3_sample     (rx_sample[3]),
    .rx3_valid      (rx_valid[3]),
    .tx3_sample     (other_tx_sample[3]),
    .tx3_valid      (other_tx_valid[3]),
    .rx4_sample     (rx_sample[4]),
    .rx4_valid      (rx_valid[4]),
    .tx4_sample     (other_tx_sample[4]),
    .tx4_valid      (other_tx_valid[4]),
    .rx5_sample     (rx_sample[5]),
    .rx5_valid      (rx_valid[5]),
    .tx5_sample     (other_tx_sample[5]),
    .tx5_valid      (other_tx_valid[5]),
    .sym_valid      (sym_valid),
    .sym_ready      (other_sym_ready),
    .sym_line       (sym_line),
    .sym_data       (sym_data),
    .dec_valid      (other_dec_valid),
    .dec_ready      (1'b1),
    .dec_line       (other_dec_line),
    .dec_data       (other_dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (other_ring_out_data),
    .ring_out_frame (other_ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (8'h00),
    .scan_out       (other_scan_out)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // State
  // ==========================================================================

  longint cycle;
  int     errors;
  int     compared;
  int     judged;
  int     decisions;
  bit     running;

  longint next_time  [LINES];
  int     sent       [LINES];
  int     transmitted[LINES];
  int     pairs_left [LINES];
  int     intervals  [LINES][4];
  int     random_half[LINES];
  longint rx_time    [LINES][RECORD];

  logic [2:0] symbol_line [64];
  logic [5:0] symbol_data [64];
  int         symbol_head;
  int         symbol_tail;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("LOCKSTEP ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ==========================================================================
  // Receive pacing
  // ==========================================================================

  // A boundary round is two pairs, 271 cycles apart plus a little. The first
  // has I = 180, so its phase 3 leaves one edge before the next symbol's
  // phase 0 when no cycles are added, and the second a short interval.
  function automatic void plan_boundary_round(input int line);
    int short_interval;
    short_interval = SHORT_INTERVALS[$urandom % 8];
    intervals[line][0] = 180;
    intervals[line][1] = 271 + pick(0, 3) * ($urandom % 2) - short_interval;
    intervals[line][2] = short_interval;
    intervals[line][3] = 271 + pick(0, 3) * ($urandom % 2) - 180;
  endfunction

  // Random pairs within the rated load at six lines, each at least 3 x
  // floor(I / 2) + 1 cycles after the last
  function automatic void plan_random_pair(input int line);
    int interval;
    int spacing;
    spacing = pick(PAIR_LEAST, 260);
    if (spacing <= 3 * random_half[line]) spacing = 3 * random_half[line] + 1;
    interval = pick(RATED_LEAST, spacing - RATED_LEAST < 200 ? spacing - RATED_LEAST : 200);
    intervals[line][0] = spacing - interval;
    intervals[line][1] = interval;
    random_half[line]  = interval / 2;
  endfunction

  // Boundary rounds first, then random pairs without a break, so that every
  // symbol stays within the rated load
  function automatic int next_interval(input int line);
    int index;
    int interval;
    index = sent[line] - 1;
    if (index < 4 * BOUNDARY_ROUNDS - 1) begin
      interval = intervals[line][index % 4];
      if (index % 4 == 3) plan_boundary_round(line);
      return interval;
    end
    if (index == 4 * BOUNDARY_ROUNDS - 1) random_half[line] = intervals[line][2] / 2;
    if (index % 2 == 1) begin
      plan_random_pair(line);
      return intervals[line][0];
    end
    return intervals[line][1];
  endfunction

  // Every interval between receive samples and every pair spacing is
  // checked against the rated load as the samples go out.
  function automatic void check_rated(input int line);
    int index;
    index = sent[line] - 1;
    if (index < 1) return;
    if (rx_time[line][index] - rx_time[line][index - 1] < RATED_LEAST
        || rx_time[line][index] - rx_time[line][index - 1] > RATED_MOST)
      fail($sformatf("line %0d samples %0d and %0d are %0d cycles apart", line, index - 1, index,
                     rx_time[line][index] - rx_time[line][index - 1]));
    if (index % 2 == 1 && index >= 3) begin
      longint spacing;
      longint half;
      spacing = rx_time[line][index] - rx_time[line][index - 2];
      half    = (rx_time[line][index - 2] - rx_time[line][index - 3]) / 2;
      if (spacing < PAIR_LEAST || spacing <= 3 * half)
        fail($sformatf("line %0d pair ending with sample %0d is %0d cycles after the last", line, index, spacing));
    end
  endfunction

  // The pacing runs after the edge at which `cycle` counts up, so a sample
  // driven in cycle c is taken at edge c.
  always @(posedge clk) begin : pacing
    #1.0;
    for (int line = 0; line < LINES; line++) begin
      rx_valid[line] = 1'b0;
      if (running && pairs_left[line] > 0 && cycle == next_time[line]) begin
        rx_valid[line]  = 1'b1;
        rx_sample[line] = 14'($urandom);
        rx_time[line][sent[line] % RECORD] = cycle;
        sent[line]++;
        check_rated(line);
        if (sent[line] % 2 == 0) pairs_left[line]--;
        next_time[line] = cycle + next_interval(line);
      end
    end
  end

  // ==========================================================================
  // Framer
  // ==========================================================================

  // Each decision of a line is answered with the line's next symbol.
  always @(posedge clk) begin : framer
    if (running && dec_valid === 1'b1 && dec_line < LINES) begin
      symbol_line[symbol_tail % 64] = dec_line;
      symbol_data[symbol_tail % 64] = 6'($urandom);
      symbol_tail++;
    end
    if (sym_valid === 1'b1 && sym_ready === 1'b1) symbol_head++;
    #1.0;
    sym_valid = symbol_head != symbol_tail;
    sym_line  = symbol_line[symbol_head % 64];
    sym_data  = symbol_data[symbol_head % 64];
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // The RTL's samples are held to their cycles, and the variant's outputs
  // must equal them wherever the port description fixes them.
  always @(posedge clk) begin : compare
    cycle <= cycle + 1;
    if (running) begin
      for (int line = 0; line < LINES; line++) begin
        if (other_tx_valid[line] !== tx_valid[line])
          fail($sformatf("tx%0d_valid %b, RTL %b", line, other_tx_valid[line], tx_valid[line]));
        else if (tx_valid[line] === 1'b1 && other_tx_sample[line] !== tx_sample[line])
          fail($sformatf("tx%0d_sample %0d, RTL %0d", line, other_tx_sample[line], tx_sample[line]));
        if (tx_valid[line] === 1'b1) begin
          judge_sample(line);
          compared++;
        end
      end
      if (other_sym_ready !== sym_ready) fail($sformatf("sym_ready %b, RTL %b", other_sym_ready, sym_ready));
      if (other_dec_valid !== dec_valid) fail($sformatf("dec_valid %b, RTL %b", other_dec_valid, dec_valid));
      else if (dec_valid === 1'b1 && {other_dec_line, other_dec_data} !== {dec_line, dec_data})
        fail($sformatf("decision %0d:%02h, RTL %0d:%02h", other_dec_line, other_dec_data, dec_line, dec_data));
      if (dec_valid === 1'b1) decisions++;
      if (other_scan_out !== scan_out) fail("scan_out differs");
    end
  end

  always @(posedge ring_clk) begin : ring_compare
    if (running && (other_ring_out_frame !== ring_out_frame
                    || (ring_out_frame === 1'b1 && other_ring_out_data !== ring_out_data)))
      fail("ring output differs");
  end

  // Phase p of symbol n at r + TX_DELAY + p x floor(I / 2)
  function automatic void judge_sample(input int line);
    int     symbol;
    int     phase;
    longint taken;
    longint due;
    symbol = transmitted[line] / 4;
    phase  = transmitted[line] % 4;
    transmitted[line]++;
    if (2 * symbol + 1 >= sent[line] || 2 * symbol + 1 >= RECORD) begin
      fail($sformatf("line %0d sends symbol %0d before its pair", line, symbol));
      return;
    end
    taken = rx_time[line][2 * symbol + 1];
    due   = taken + TX_DELAY + phase * ((rx_time[line][2 * symbol + 1] - rx_time[line][2 * symbol]) / 2);
    if (cycle != due)
      fail($sformatf("RTL line %0d symbol %0d phase %0d at edge %0d, due at %0d", line, symbol, phase, cycle, due));
    judged++;
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  task automatic ring_frame(input logic [7:0] head, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{head, address, data[15:8], data[7:0], 8'h00};
    for (int index = 0; index < 5; index++) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    repeat (30) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    cycle         = 0;
    errors        = 0;
    compared      = 0;
    judged        = 0;
    decisions     = 0;
    running       = 1'b0;
    symbol_head   = 0;
    symbol_tail   = 0;
    rx_valid      = '0;
    rx_sample     = '0;
    sym_valid     = 1'b0;
    sym_line      = 3'd0;
    sym_data      = 6'd0;
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    void'($urandom(7));

    // The first reset falls while scan_mode passes it through the reset
    // synchronizers, so that flops behind closed clock gates see its edge.
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode  = 1'b1;
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    scan_mode  = 1'b0;
    repeat (4) @(posedge ring_clk);
    #7.0 ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.0 rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    running = 1'b1;

    // transmit coefficients and six lines in service
    for (int index = 0; index < 24; index++) begin
      ring_frame(OP_WRITE, 8'(8'h20 + index), 16'(1500 * (index % 5) - 2900 + 37 * index));
      ring_frame(OP_WRITE, 8'(8'h38 + index), 16'(-1300 * (index % 4) + 1800 - 23 * index));
    end
    for (int line = 0; line < LINES; line++) ring_frame(OP_WRITE, 8'(line), 16'h0001);
    repeat (40) @(posedge ring_clk);
    for (int line = 0; line < LINES; line++) ring_frame(OP_READ, 8'(8'h10 + line), 16'h0000);

    // one symbol ahead on every line
    @(negedge clk);
    for (int line = 0; line < LINES; line++) begin
      symbol_line[symbol_tail % 64] = 3'(line);
      symbol_data[symbol_tail % 64] = 6'($urandom);
      symbol_tail++;
    end
    repeat (20) @(posedge clk);

    // symbol boundaries in step, each line starting up to three cycles
    // apart, then random pacing
    @(negedge clk);
    for (int line = 0; line < LINES; line++) begin
      plan_boundary_round(line);
      next_time[line]  = cycle + 10 + pick(0, 3);
      pairs_left[line] = 2 * BOUNDARY_ROUNDS + RANDOM_PAIRS;
    end
    while (pairs_left[0] + pairs_left[1] + pairs_left[2] + pairs_left[3] + pairs_left[4] + pairs_left[5] > 0)
      @(posedge clk);
    repeat (1100) @(posedge clk);

    // sticky flags read back from both copies
    for (int line = 0; line < LINES; line++) ring_frame(OP_READ, 8'(8'h10 + line), 16'h0000);

    $display("lockstep: %0d cycles, %0d transmit samples and %0d decisions compared, %0d samples of the RTL at their cycles",
             cycle, compared, decisions, judged);
    if (judged < 1000) fail("too few transmit samples judged");
    if (errors == 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL: %0d differences or misses", errors);
    $finish;
  end

  initial begin : watchdog
    #20_000_000;
    fail("watchdog");
    $display("LOCKSTEP FAIL: watchdog");
    $finish;
  end

endmodule
