// ============================================================================
// kadina_cap_tb.sv  Top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module kadina_cap_tb;

  import cap_sram_fault_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES        = 6;
  localparam int MEMORY_WORDS = 32768;
  localparam int QUEUE_SIZE   = 64;
  localparam int RECORD_SIZE  = 4096;
  localparam int ERROR_LIMIT  = 25;
  localparam int RX_RECORD    = 256;
  localparam int TX_RECORD    = 2 * RX_RECORD;

  // transmit timing and the rated load it holds in
  localparam int     TX_DELAY       = 200;
  localparam int     RATED_LEAST    = 56;
  localparam int     RATED_MOST     = 1023;
  localparam int     RATED_SPARE    = 13;
  localparam int     SERVICE_RECORD = 16;
  localparam longint NEVER          = 64'h3FFF_FFFF_FFFF_FFFF;

  // A disable frame takes the line out of service within one pass after it
  // lands, so the bench counts the line as in service for SERVICE_MARGIN
  // cycles after the frame.
  localparam int SERVICE_MARGIN = 200;

  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ  = 8'h80;

  localparam logic [7:0] STATUS_DONE      = 8'h01;
  localparam logic [7:0] STATUS_REFUSED   = 8'h03;
  localparam logic [7:0] STATUS_NOT_READY = 8'h05;

  localparam int CTRL = 8'h00;
  localparam int EXP  = 8'h08;
  localparam int STAT = 8'h10;
  localparam int INFO = 8'h18;
  localparam int TXI  = 8'h20;
  localparam int TXQ  = 8'h38;

  localparam logic [15:0] FLAG_DEC_OVERFLOW = 16'h0100;
  localparam logic [15:0] FLAG_TX_UNDERRUN  = 16'h0200;
  localparam logic [15:0] FLAG_SYM_DROP     = 16'h0400;
  localparam logic [15:0] FLAG_RX_OVERRUN   = 16'h0800;
  localparam logic [15:0] FLAGS             = 16'h0F00;

  localparam int MODE_HOLD      = 0;
  localparam int MODE_PACED     = 1;
  localparam int MODE_SATURATED = 2;
  localparam int MODE_SURGE     = 3;

  // symbol slot word
  localparam int SLOT_WITHHELD = 16'h0040;
  localparam int SLOT_EXTRA    = 16'h0080;

  // settle time after a symbol transfer before the pass that takes it may start
  localparam int SYMBOL_SETTLE = 16;

  localparam real DRIVE_NS       = 1.0;
  localparam real RESET_LEAST_NS = 100.0;

  // Restart timing. The disable frame starts RESTART_LEAD cycles before the
  // next decision of the line is due, plus an offset. The write lands about
  // ten cycles after the status byte, and a pass's decision leaves 45 cycles
  // after its grant, so a decision 20 to 50 cycles after the status byte
  // means that the write landed in that pass.
  localparam int RESTART_LEAD        = 100;
  localparam int RESTART_OFFSETS [8] = '{0, 12, 20, 28, 36, 44, 52, 64};
  localparam int IN_FLIGHT_FROM      = 20;
  localparam int IN_FLIGHT_TO        = 50;

  // Cut restarts. A ring write reaches the registers at the fifth clk edge
  // after the ring edge at which its request toggles. A pass of a line alone
  // is granted three cycles after the bench sends its second sample, and its
  // decision reaches the port 48 cycles after the grant, one cycle after the
  // pass ends. The pass ends DECISION_BOUND cycles after its last accumulate.
  localparam real RING_PERIOD     = 40.0;
  localparam int  WRITE_EDGE      = 5;
  localparam int  GRANT_DELAY     = 3;
  localparam int  DECISION_DELAY  = 48;
  localparam int  DECISION_BOUND  = 4;
  localparam real PHASE_TOLERANCE = 0.15;
  localparam real CUT_RELEASE_NS  = 36.0;

  // Memory test. Operation k of the test is compared at edge S + 5 + k, so
  // the first compare is at S + 261, the last of the solid background at
  // S + 2,564 and the first of the alternating background at S + 2,821. A
  // frame's end is sampled at the seventh ring edge after the edge from
  // which the bench sends it. A frame whose end is sampled with no clk edge
  // within CLEAR_NS is performed at exactly the fifth clk edge.
  localparam int          MBIST           = 8'h19;
  localparam logic [15:0] MBIST_START     = 16'h0001;
  localparam logic [15:0] MBIST_RUNNING   = 16'h0001;
  localparam logic [15:0] MBIST_DONE      = 16'h0002;
  localparam int          TEST_CYCLES     = 5124;
  localparam int          FIRST_COMPARE   = 261;
  localparam int          SOLID_LAST      = 2564;
  localparam int          ALTERNATE_FIRST = 2821;
  localparam int          FRAME_EDGES     = 7;
  localparam int          PROBE_SPAN      = 5;
  localparam real         CLEAR_NS        = 3.0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real   period_ns;
  string test;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic [LINES-1:0][13:0] rx_sample;
  logic [LINES-1:0]       rx_valid;
  logic [LINES-1:0][13:0] tx_sample;
  logic [LINES-1:0]       tx_valid;

  logic       sym_valid;
  logic       sym_ready;
  logic [2:0] sym_line;
  logic [5:0] sym_data;
  logic       dec_valid;
  logic       dec_ready;
  logic [2:0] dec_line;
  logic [5:0] dec_data;

  logic [7:0] ring_in_data;
  logic       ring_in_frame;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

  logic       scan_en;
  logic       scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  kadina_cap dut (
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
    .dec_ready      (dec_ready),
    .dec_line       (dec_line),
    .dec_data       (dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges never line up
  // with the core clock's.
  initial begin
    ring_clk = 1'b0;
    #13.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  realtime clk_rise;

  always @(posedge clk) clk_rise = $realtime;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [15:0] vec [MEMORY_WORDS];

  int     errors;
  int     decisions_checked;
  int     samples_checked;
  int     timing_judged;
  int     timing_errors;
  int     timing_unjudged;
  int     rated_pacing;
  int     frames_checked;
  longint cycle;
  int     lanes;
  int     slots;

  int session_table;
  int coefficient_table;
  int script_count;
  int script_table;

  // per line
  int     active      [LINES];
  int     raw         [LINES];
  int     junk        [LINES];
  int     session     [LINES];
  int     passes      [LINES];
  int     rx_base     [LINES];
  int     sym_base    [LINES];
  int     dec_base    [LINES];
  int     tx_base     [LINES];
  int     event_base  [LINES];
  int     event_count [LINES];
  int     event_next  [LINES];
  int     rx_sent     [LINES];
  int     rx_limit    [LINES];
  int     dec_seen    [LINES];
  int     tx_seen     [LINES];
  int     sym_pushed  [LINES];
  int     outstanding [LINES];
  longint settle      [LINES];
  int     mode        [LINES];
  int     period      [LINES];
  int     pattern     [LINES][8];
  int     pattern_size[LINES];
  int     gap         [LINES];
  longint next_time   [LINES];
  longint last_rx     [LINES];
  int     raw_count   [LINES];
  int     manual_rx   [LINES];
  logic [15:0] extra_flags [LINES];
  longint rx_time      [LINES][RX_RECORD];
  longint decided_at   [LINES][RX_RECORD];
  longint tx_time      [LINES][TX_RECORD];
  int     judge_next   [LINES];
  longint stop_from    [LINES];

  // service of each line as the bench's own frames and resets give it
  longint service_from  [LINES][SERVICE_RECORD];
  longint service_to    [LINES][SERVICE_RECORD];
  int     service_count [LINES];

  // symbol queue towards the port, and the staging area of burst mode
  logic [2:0] queue_line [QUEUE_SIZE];
  logic [5:0] queue_data [QUEUE_SIZE];
  int         queue_head;
  int         queue_tail;
  logic [2:0] stage_line [QUEUE_SIZE];
  logic [5:0] stage_data [QUEUE_SIZE];
  int         stage_count;
  int         burst_mode;
  int         reversed_bursts;
  int         manual_symbol;
  int         burst_interval;
  longint     next_burst;

  // decision stream
  int         ready_mode;        // 0 high, 1 low, 2 random
  logic [31:0] ready_seed;
  int         lossy;
  int         lossy_count;
  logic [2:0] lossy_line [64];
  logic [5:0] lossy_data [64];
  int         decision_total;
  longint     decision_time [RECORD_SIZE];
  int         decision_from [RECORD_SIZE];
  logic       held_valid;
  logic [2:0] held_line;
  logic [5:0] held_data;
  int         check_outputs_low;
  int         judging;

  // input values for the next cycle, applied shortly after the clock edge
  logic [LINES-1:0][13:0] rx_sample_next;
  logic [LINES-1:0]       rx_valid_next;
  logic                   sym_valid_next;
  logic [2:0]             sym_line_next;
  logic [5:0]             sym_data_next;
  logic                   dec_ready_next;

  // ring
  int         ring_lock;
  int         answers;
  logic [7:0] answer_bytes [8];
  int         answer_length;
  logic [7:0] collect [16];
  int         collect_count;
  logic [7:0] sent_bytes [5];
  int         sent_count;
  longint     sent_from;
  int         transfers;

  // memory test: S at its earliest edge, whether S is exact, the fail bits
  // it must end with
  longint      test_start;
  bit          test_exact;
  logic [15:0] test_fails;

  // ring agent: the job asked for, and what came back
  localparam int AGENT_IDLE  = 0;
  localparam int AGENT_ASKED = 1;
  localparam int AGENT_DONE  = 2;

  localparam int JOB_SEND  = 0;
  localparam int JOB_FRAME = 1;
  localparam int JOB_WRITE = 2;
  localparam int JOB_READ  = 3;
  localparam int JOB_TIMED = 4;

  int          agent_state = AGENT_IDLE;
  int          job;
  logic [7:0]  job_bytes [16];
  int          job_length;
  int          job_answered;
  logic [7:0]  job_head;
  int          job_address;
  logic [15:0] job_data;
  logic [7:0]  job_status;
  logic [7:0]  job_expected;
  bit          job_compare;
  logic [15:0] job_value;
  logic [15:0] job_mask;
  bit          job_got;
  logic [7:0]  back_head;
  logic [7:0]  back_address;
  logic [15:0] back_data;
  logic [7:0]  back_status;
  longint      job_performed;
  bit          job_exact;

  // memory tester
  int          tester_state = AGENT_IDLE;
  logic [15:0] tester_failing;
  logic [15:0] tester_solid;
  int          tester_probe;
  bit          tester_interfere;

  // Decision latency. Sign-off's bench, which also runs on netlists, may not
  // reach inside the DUT, so the four-state runs bind a checker of their own
  // into this bench (tb/decision_latency_check.sv). It sets latency_checker,
  // keeps the counts, and switches off the RTL's decision_latency assertion
  // while latency_reset_case is set.
  bit latency_checker;
  bit latency_reset_case;
  int latency_checked;
  int latency_cut;

  // runs: every run process enters its name, main starts the one chosen
  localparam int RUN_WAITING = 0;
  localparam int RUN_GOING   = 1;
  localparam int RUN_ENDED   = 2;

  int    run_phase = RUN_WAITING;
  string run_names [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    for (int line = 0; line < LINES; line++) if (active[line] != 0 && raw[line] == 0) close_timing(line);
    $display("FIGURE tx_timing_judged %0d", timing_judged);
    $display("FIGURE tx_timing_unjudged %0d", timing_unjudged);
    if (rated_pacing != 0 && timing_judged == 0) fail("transmit timing: no symbol was judged on a run paced within the rated load");
    if (latency_checker && decisions_checked > 0 && latency_checked == 0)
      fail("decision latency: no pass_done was seen after a last accumulate");
    if (latency_checker)
      $display("decision latency: %0d passes within %0d edges of their last accumulate, %0d cut by a core reset",
               latency_checked, DECISION_BOUND, latency_cut);
    else
      $display("decision latency: not checked, no checker is bound into this bench");
    $display("checked %0d decisions, %0d transmit samples, %0d symbols' transmit timing and %0d ring frames",
             decisions_checked, samples_checked, timing_judged, frames_checked);
    if (errors == 0 && decisions_checked + frames_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
    end
    $finish;
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  function automatic int word(input int address);
    return int'(vec[address]);
  endfunction

  function automatic int header(input int index, input int field);
    return word(session_table + 16 * index + field);
  endfunction

  function automatic logic [15:0] coefficient(input int set, input int index);
    return vec[coefficient_table + 48 * set + index];
  endfunction

  task automatic load_vectors(input string name);
    string path;
    path = $sformatf("tests/cases/%0s.hex", name);
    for (int address = 0; address < MEMORY_WORDS; address++) vec[address] = 16'h0000;
    $readmemh(path, vec);
    if (vec[0] !== 16'hCA90 || vec[1] !== 16'h0001) begin
      fail($sformatf("%s is missing or not a vector file of this bench", path));
      finish_bench();
    end
    session_table     = word(3);
    coefficient_table = word(5);
    script_count      = word(6);
    script_table      = word(7);
  endtask

  // ==========================================================================
  // Engine: samples, symbols and output checks, once a cycle
  // ==========================================================================

  function automatic bit event_pending(input int line, input int pass);
    if (event_next[line] >= event_count[line]) return 1'b0;
    return word(event_base[line] + 3 * event_next[line]) <= pass;
  endfunction

  function automatic bit sample_allowed(input int line);
    int index;
    int pass;
    index = rx_sent[line];
    pass  = index / 2;
    if (active[line] == 0 || raw[line] != 0 || mode[line] == MODE_HOLD) return 1'b0;
    if (index >= 2 * passes[line] || index > rx_limit[line]) return 1'b0;
    if (index > 2 * dec_seen[line] + 3) return 1'b0;
    if (cycle < last_rx[line] + gap[line]) return 1'b0;
    if (mode[line] == MODE_PACED && cycle < next_time[line]) return 1'b0;
    if (mode[line] == MODE_SURGE && index % 4 == 1 && cycle < last_rx[line] + period[line]) return 1'b0;
    if (index % 2 == 1) begin
      if (sym_pushed[line] <= pass || outstanding[line] != 0 || cycle < settle[line]) return 1'b0;
      if (event_pending(line, pass)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void queue_symbol(input int line, input logic [5:0] data);
    if (burst_mode != 0 && line < LINES) begin
      stage_line[stage_count] = 3'(line);
      stage_data[stage_count] = data;
      stage_count++;
    end else begin
      queue_line[queue_tail % QUEUE_SIZE] = 3'(line);
      queue_data[queue_tail % QUEUE_SIZE] = data;
      queue_tail++;
    end
    if (line < LINES) outstanding[line]++;
  endfunction

  // A burst goes out with the lines in the reverse order of their first
  // symbol, so the line whose pass is due last is served first.
  function automatic void release_burst();
    int order [LINES];
    int count;
    count = 0;
    for (int index = 0; index < stage_count; index++) begin
      bit seen;
      seen = 1'b0;
      for (int other = 0; other < count; other++) if (order[other] == int'(stage_line[index])) seen = 1'b1;
      if (!seen) begin
        order[count] = int'(stage_line[index]);
        count++;
      end
    end
    if (count > 1) reversed_bursts++;
    for (int position = count - 1; position >= 0; position--) begin
      for (int index = 0; index < stage_count; index++) begin
        if (int'(stage_line[index]) == order[position]) begin
          queue_line[queue_tail % QUEUE_SIZE] = stage_line[index];
          queue_data[queue_tail % QUEUE_SIZE] = stage_data[index];
          queue_tail++;
        end
      end
    end
    stage_count = 0;
  endfunction

  function automatic void push_symbols(input int line);
    while (active[line] != 0 && raw[line] == 0 && sym_pushed[line] < passes[line]) begin
      int slot;
      slot = word(sym_base[line] + sym_pushed[line]);
      if ((slot & SLOT_WITHHELD) == 0 && sym_pushed[line] > dec_seen[line]) break;
      if ((slot & SLOT_WITHHELD) == 0) queue_symbol(line, 6'(slot));
      if ((slot & SLOT_EXTRA) != 0) queue_symbol(line, 6'(slot >> 8));
      sym_pushed[line]++;
    end
  endfunction

  function automatic void check_decision(input int line, input logic [5:0] data);
    int index;
    if (line >= LINES) begin
      fail($sformatf("decision for line %0d", line));
      return;
    end
    if (raw[line] != 0) begin
      raw_count[line]++;
      return;
    end
    index = dec_seen[line];
    if (active[line] == 0) begin
      fail($sformatf("decision %02h for line %0d, which has no session", data, line));
      return;
    end
    if (index >= passes[line]) begin
      fail($sformatf("line %0d session %0d: decision %02h after the last pass", line, session[line], data));
      return;
    end
    if (data !== vec[dec_base[line] + index][5:0]) begin
      fail($sformatf("line %0d session %0d pass %0d: decision %02h, model %02h", line, session[line], index,
                     data, vec[dec_base[line] + index][5:0]));
    end
    if (index < RX_RECORD) decided_at[line][index] = cycle;
    decisions_checked++;
    dec_seen[line]++;
  endfunction

  function automatic void check_sample(input int line, input logic [13:0] sample);
    int index;
    if (raw[line] != 0) return;
    index = tx_seen[line];
    if (active[line] == 0) begin
      fail($sformatf("transmit sample %0d on line %0d, which has no session", $signed(sample), line));
      return;
    end
    if (index >= 4 * passes[line]) begin
      fail($sformatf("line %0d session %0d: transmit sample after the last symbol", line, session[line]));
      return;
    end
    if (sample !== vec[tx_base[line] + index][13:0]) begin
      fail($sformatf("line %0d session %0d symbol %0d phase %0d: transmit sample %0d, model %0d", line,
                     session[line], index / 4, index % 4, $signed(sample),
                     $signed(vec[tx_base[line] + index][13:0])));
    end
    if (index < TX_RECORD) tx_time[line][index] = cycle;
    samples_checked++;
    tx_seen[line]++;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge clk) begin : engine
    cycle <= cycle + 1;

    // outputs while the core is in reset
    if (judging == 0) begin
      // outputs are not judged before the first reset has acted
    end else if (check_outputs_low != 0) begin
      if (sym_ready !== 1'b0) fail("sym_ready is not low in reset");
      if (dec_valid !== 1'b0) fail("dec_valid is not low in reset");
      if (tx_valid !== '0) fail($sformatf("tx_valid %b in reset", tx_valid));
    end else if (rst_n === 1'b1 && cycle > 8) begin
      if ($isunknown(sym_ready) || $isunknown(dec_valid) || $isunknown(tx_valid))
        fail("a control output is unknown");
    end

    // decision stream
    if (held_valid) begin
      if (dec_valid !== 1'b1 || dec_line !== held_line || dec_data !== held_data)
        fail($sformatf("decision %0d:%02h changed while dec_ready was low", held_line, held_data));
    end
    held_valid = judging != 0 && dec_valid === 1'b1 && dec_ready === 1'b0;
    held_line  = dec_line;
    held_data  = dec_data;
    if (judging != 0 && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (decision_total < RECORD_SIZE) begin
        decision_time[decision_total] = cycle;
        decision_from[decision_total] = int'(dec_line);
      end
      decision_total++;
      if (lossy != 0 && dec_line < LINES && raw[dec_line] == 0) begin
        if (lossy_count < 64) begin
          lossy_line[lossy_count] = dec_line;
          lossy_data[lossy_count] = dec_data;
        end
        lossy_count++;
      end else begin
        check_decision(int'(dec_line), dec_data);
      end
    end
    case (ready_mode)
      0: dec_ready_next = 1'b1;
      1: dec_ready_next = 1'b0;
      default: begin
        ready_seed = next_random(ready_seed);
        dec_ready_next = ready_seed[7:0] < 8'd170;
      end
    endcase

    // transmit samples and their timing
    for (int line = 0; line < LINES; line++)
      if (judging != 0 && tx_valid[line] === 1'b1) check_sample(line, tx_sample[line]);
    if (judging != 0 && rst_n !== 1'b1)
      for (int line = 0; line < LINES; line++) service_close(line, cycle, 0);
    for (int line = 0; line < LINES; line++)
      if (active[line] != 0 && raw[line] == 0) judge_timing(line);

    // symbol port
    if (sym_valid === 1'b1 && sym_ready === 1'b1 && queue_head != queue_tail) begin
      int line;
      line = int'(queue_line[queue_head % QUEUE_SIZE]);
      if (line < LINES && outstanding[line] > 0) begin
        outstanding[line]--;
        settle[line] = cycle + SYMBOL_SETTLE;
      end
      queue_head++;
    end
    for (int line = 0; line < LINES; line++) push_symbols(line);
    if (burst_mode != 0 && cycle >= next_burst) begin
      release_burst();
      next_burst = cycle + burst_interval;
    end
    if (manual_symbol != 0) begin
      // the sequence drives the symbol port itself
    end else if (queue_head != queue_tail) begin
      sym_valid_next = 1'b1;
      sym_line_next  = queue_line[queue_head % QUEUE_SIZE];
      sym_data_next  = queue_data[queue_head % QUEUE_SIZE];
    end else begin
      sym_valid_next = 1'b0;
    end

    // receive samples
    for (int line = 0; line < LINES; line++) begin
      if (manual_rx[line] != 0) begin
        // the sequence drives this port itself
      end else if (sample_allowed(line)) begin
        rx_valid_next[line]  = 1'b1;
        rx_sample_next[line] = vec[rx_base[line] + rx_sent[line]][13:0];
        if (rx_sent[line] < RX_RECORD) rx_time[line][rx_sent[line]] = cycle;
        rx_sent[line]++;
        last_rx[line] = cycle;
        if (mode[line] == MODE_PACED && pattern_size[line] != 0)
          next_time[line] = next_time[line] + pattern[line][(rx_sent[line] - 1) % pattern_size[line]];
        else if (mode[line] == MODE_PACED)
          next_time[line] = next_time[line] + period[line];
      end else if (junk[line] != 0) begin
        ready_seed = next_random(ready_seed);
        rx_valid_next[line]  = ready_seed[0];
        rx_sample_next[line] = ready_seed[21:8];
      end else begin
        rx_valid_next[line] = 1'b0;
      end
    end
  end

  // Inputs change a little after the edge, never at it, so that no simulator
  // can let the design sample a new value at the edge that produced it.
  always @(posedge clk) begin : drive
    #(DRIVE_NS);
    rx_sample = rx_sample_next;
    rx_valid  = rx_valid_next;
    sym_valid = sym_valid_next;
    sym_line  = sym_line_next;
    sym_data  = sym_data_next;
    dec_ready = dec_ready_next;
  end

  // ==========================================================================
  // Transmit timing
  // ==========================================================================

  function automatic void service_open(input int line, input longint at);
    int last;
    last = (service_count[line] - 1) % SERVICE_RECORD;
    if (service_count[line] > 0 && service_to[line][last] >= at) begin
      service_to[line][last] = NEVER;
    end else begin
      service_from[line][service_count[line] % SERVICE_RECORD] = at;
      service_to[line][service_count[line] % SERVICE_RECORD]   = NEVER;
      service_count[line]++;
    end
  endfunction

  function automatic void service_close(input int line, input longint at, input int margin);
    int last;
    last = (service_count[line] - 1) % SERVICE_RECORD;
    if (at < stop_from[line]) stop_from[line] = at;
    if (service_count[line] > 0 && service_to[line][last] > at + margin) service_to[line][last] = at + margin;
  endfunction

  // Lines in service or starting at some edge from `from` to `to`
  function automatic int lines_busy(input longint from, input longint to);
    int count;
    count = 0;
    for (int line = 0; line < LINES; line++) begin
      bit busy;
      busy = 1'b0;
      for (int index = 0; index < SERVICE_RECORD && index < service_count[line]; index++)
        if (service_from[line][index] <= to && service_to[line][index] >= from) busy = 1'b1;
      count += busy;
    end
    return count;
  endfunction

  // Edge at which the line took receive sample `index`. The engine drives a
  // sample after the edge of its cycle, so the core takes it one edge later.
  function automatic longint taken_at(input int line, input int index);
    return rx_time[line][index] + 1;
  endfunction

  // The rated load of symbol n, judged once its last phase is due. Samples
  // taken after that edge cannot move the symbol's samples, so the spacing
  // rule covers the samples from 2n-1 to 2n+3 taken by then.
  function automatic bit rated_symbol(input int line, input int symbol, input longint due_last);
    int     first;
    int     half;
    longint taken;
    longint span_from;
    first = symbol == 0 ? 0 : 2 * symbol - 1;
    if (2 * symbol + 3 >= RX_RECORD) return 1'b0;
    for (int index = first + 1; index <= 2 * symbol + 3 && index < rx_sent[line]; index++) begin
      longint spacing;
      if (taken_at(line, index) > due_last) break;
      spacing = rx_time[line][index] - rx_time[line][index - 1];
      if (spacing < RATED_LEAST || spacing > RATED_MOST) return 1'b0;
    end

    taken     = taken_at(line, 2 * symbol + 1);
    half      = int'(rx_time[line][2 * symbol + 1] - rx_time[line][2 * symbol]) / 2;
    span_from = taken_at(line, first);
    if (symbol > 0 && taken - taken_at(line, 2 * symbol - 1)
                      < lines_busy(span_from, taken + TX_DELAY) * slots + lanes + RATED_SPARE)
      return 1'b0;
    if (2 * symbol + 3 < rx_sent[line] && taken_at(line, 2 * symbol + 3) <= due_last
        && taken_at(line, 2 * symbol + 3) - taken <= 3 * half)
      return 1'b0;
    return 1'b1;
  endfunction

  // Phase p of symbol n is due at edge r + TX_DELAY + p x floor(I / 2), with
  // r the edge that took receive sample 2n+1 and I the cycles from sample 2n
  // to it. A symbol is judged when its last phase is due, and only while its
  // line stayed within the rated load and the bench had not begun to take
  // the line out of service.
  function automatic void judge_timing(input int line);
    while (judge_next[line] < passes[line] && 2 * judge_next[line] + 1 < rx_sent[line]) begin
      int     symbol;
      int     interval;
      longint taken;
      longint due [4];
      symbol = judge_next[line];
      if (2 * symbol + 1 >= RX_RECORD) begin
        timing_unjudged++;
        judge_next[line]++;
        continue;
      end
      taken    = taken_at(line, 2 * symbol + 1);
      interval = int'(rx_time[line][2 * symbol + 1] - rx_time[line][2 * symbol]);
      if (interval > 1023) interval = 1023;
      for (int phase = 0; phase < 4; phase++) due[phase] = taken + TX_DELAY + phase * (interval / 2);
      if (cycle < due[3]) break;

      if (due[3] >= stop_from[line] || !rated_symbol(line, symbol, due[3])) begin
        timing_unjudged++;
      end else begin
        for (int phase = 0; phase < 4; phase++) begin
          int index;
          index = 4 * symbol + phase;
          if (tx_seen[line] <= index || tx_time[line][index] != due[phase]) timing_errors++;
          if (tx_seen[line] <= index)
            fail($sformatf("transmit timing: line %0d session %0d symbol %0d phase %0d due at edge %0d has not left by edge %0d (receive sample %0d at edge %0d, I = %0d)",
                           line, session[line], symbol, phase, due[phase], cycle, 2 * symbol + 1, taken, interval));
          else if (tx_time[line][index] != due[phase])
            fail($sformatf("transmit timing: line %0d session %0d symbol %0d phase %0d left at edge %0d, due at %0d (receive sample %0d at edge %0d, I = %0d)",
                           line, session[line], symbol, phase, tx_time[line][index], due[phase], 2 * symbol + 1,
                           taken, interval));
        end
        timing_judged++;
      end
      judge_next[line]++;
    end
  endfunction

  // Symbols of a session that ends before they are due stay unjudged.
  function automatic void close_timing(input int line);
    int sent;
    sent = rx_sent[line] / 2;
    if (sent > passes[line]) sent = passes[line];
    if (sent > judge_next[line]) timing_unjudged += sent - judge_next[line];
    judge_next[line] = sent;
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_monitor
    if (judging == 0) begin
      collect_count = 0;
    end else if (ring_rst_n === 1'b0) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
        fail("ring output is not low in ring reset");
      collect_count = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (collect_count < 16) collect[collect_count] = ring_out_data;
      collect_count++;
    end else begin
      if (ring_out_frame !== 1'b0 && ring_rst_n === 1'b1) fail("ring_out_frame is unknown");
      if (collect_count != 0) begin
        if (collect_count != 5) fail($sformatf("ring frame of %0d bytes from the node", collect_count));
        for (int index = 0; index < 8; index++) answer_bytes[index] = index < collect_count ? collect[index] : 8'h00;
        answer_length = collect_count;
        answers++;
        collect_count = 0;
      end
    end
  end

  // A CTRL write to this node opens the line's service from the frame's
  // first byte, and a disable closes it from the frame's end, before which
  // the node cannot act on it.
  always @(posedge ring_clk) begin : service_monitor
    if (ring_rst_n !== 1'b1) begin
      sent_count = 0;
    end else if (ring_in_frame === 1'b1) begin
      if (sent_count == 0) sent_from = cycle;
      if (sent_count < 5) sent_bytes[sent_count] = ring_in_data;
      sent_count++;
    end else begin
      if (sent_count == 5 && sent_bytes[0] == OP_WRITE && sent_bytes[1] < 8'(CTRL + LINES) && sent_bytes[4] == 8'h00) begin
        if (sent_bytes[3][0]) service_open(int'(sent_bytes[1]), sent_from);
        else service_close(int'(sent_bytes[1]), cycle, SERVICE_MARGIN);
      end
      sent_count = 0;
    end
  end

  // A finished job is taken back by its asker before any other process looks
  // at the lock, so the asker can take the lock again at once, as if it had
  // sent the frame itself. Without this wait the event server could win the
  // ring in between and move its writes by a ring cycle.
  task automatic ring_acquire();
    forever begin
      if (agent_state == AGENT_DONE) wait (agent_state != AGENT_DONE);
      if (ring_lock == 0) break;
      @(posedge ring_clk);
    end
    ring_lock = 1;
  endtask

  task automatic ring_release();
    ring_lock = 0;
  endtask

  task automatic ring_wait_answer(input int answered, input int limit, output bit got);
    got = 1'b0;
    for (int count = 0; count < limit; count++) begin
      if (answers != answered) begin
        got = 1'b1;
        break;
      end
      @(posedge ring_clk);
    end
  endtask

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  // Every frame goes out from this one process, so its code is built once
  // rather than at each call. The asker holds the lock, fills in the job and
  // waits for it. The agent starts the job in the same time step, and its
  // waits for ring_clk are the ones the asker would have made.
  initial begin : ring_agent
    forever begin
      wait (agent_state == AGENT_ASKED);
      case (job)
        JOB_SEND:  send_bytes(job_bytes, job_length);
        JOB_TIMED: timed_exchange();
        default:   frame_exchange();
      endcase
      agent_state = AGENT_DONE;
    end
  end

  task automatic ask_agent();
    job_answered = answers;
    agent_state  = AGENT_ASKED;
    wait_agent();
  endtask

  task automatic wait_agent();
    wait (agent_state == AGENT_DONE);
    agent_state = AGENT_IDLE;
  endtask

  // Sends one frame of any length, byte 0 first.
  task automatic send_bytes(input logic [7:0] bytes [16], input int length);
    for (int index = 0; index < length; index++) begin
      @(posedge ring_clk);
      #(DRIVE_NS);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // A frame and its answer. A write or read job then releases the lock and
  // checks the answer.
  task automatic frame_exchange();
    if (job != JOB_FRAME) begin
      job_head   = job == JOB_WRITE ? OP_WRITE : OP_READ;
      job_status = 8'h00;
      job_length = 5;
      if (job == JOB_READ) job_data = 16'h0000;
    end
    for (int index = 0; index < 16; index++) job_bytes[index] = 8'h00;
    job_bytes[0] = job_head;
    job_bytes[1] = 8'(job_address);
    job_bytes[2] = job_data[15:8];
    job_bytes[3] = job_data[7:0];
    job_bytes[4] = job_status;
    send_bytes(job_bytes, job_length);
    ring_wait_answer(job_answered, 200, job_got);
    if (job_got) begin
      repeat (2) @(posedge ring_clk);
      if (answers != job_answered + 1) fail($sformatf("%0d frames came back for one", answers - job_answered));
    end
    back_head    = answer_bytes[0];
    back_address = answer_bytes[1];
    back_data    = {answer_bytes[2], answer_bytes[3]};
    back_status  = answer_bytes[4];
    if (job_got && job_head[5:0] == 6'd0 && job_status == 8'h00 && back_status != STATUS_NOT_READY) transfers++;
    if (job == JOB_FRAME) return;

    ring_release();
    frames_checked++;
    if (job == JOB_WRITE) begin
      if (!job_got) begin
        fail($sformatf("no answer to the write of %04h to %02h", job_data, job_address));
      end else if (back_status !== job_expected || back_head !== OP_WRITE || back_address !== 8'(job_address)
                   || back_data !== job_data) begin
        fail($sformatf("write %02h=%04h answered %02h %02h %04h status %02h, expected status %02h", job_address,
                       job_data, back_head, back_address, back_data, back_status, job_expected));
      end
    end else begin
      if (!job_got) begin
        fail($sformatf("no answer to the read of %02h", job_address));
        back_data = 16'hxxxx;
      end else if (back_status !== job_expected || back_head !== OP_READ || back_address !== 8'(job_address)) begin
        fail($sformatf("read %02h answered %02h %02h status %02h, expected status %02h", job_address, back_head,
                       back_address, back_status, job_expected));
      end
      if (job_compare && (back_data & job_mask) !== (job_value & job_mask))
        fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", job_address, back_data, job_value,
                       job_mask));
    end
  endtask

  // ==========================================================================
  // Ring operations
  // ==========================================================================

  task automatic ring_send(input logic [7:0] bytes [16], input int length);
    start_send(bytes, length);
    wait_agent();
  endtask

  // A sequence that must act while its frame goes out starts the frame and
  // waits for it later. Verilator 5.046 splits a long run into pieces and can
  // leave the join of a fork in another piece than the fork, which then
  // fails to compile, so the runs use no fork around a frame.
  function automatic void start_send(input logic [7:0] bytes [16], input int length);
    job         = JOB_SEND;
    job_bytes   = bytes;
    job_length  = length;
    agent_state = AGENT_ASKED;
  endfunction

  task automatic ring_frame(input logic [7:0] head, input logic [7:0] address, input logic [15:0] data,
                            input logic [7:0] status, input int length, output bit got,
                            output logic [7:0] out_head, output logic [7:0] out_address,
                            output logic [15:0] out_data, output logic [7:0] out_status);
    job         = JOB_FRAME;
    job_head    = head;
    job_address = int'(address);
    job_data    = data;
    job_status  = status;
    job_length  = length;
    ask_agent();
    got         = job_got;
    out_head    = back_head;
    out_address = back_address;
    out_data    = back_data;
    out_status  = back_status;
  endtask

  task automatic ring_write(input int address, input logic [15:0] data, input logic [7:0] expected = STATUS_DONE);
    ring_acquire();
    job          = JOB_WRITE;
    job_address  = address;
    job_data     = data;
    job_expected = expected;
    ask_agent();
  endtask

  task automatic ring_read(input int address, output logic [15:0] data, input logic [7:0] expected = STATUS_DONE);
    ring_acquire();
    job          = JOB_READ;
    job_address  = address;
    job_expected = expected;
    job_compare  = 1'b0;
    ask_agent();
    data = back_data;
  endtask

  task automatic expect_register(input int address, input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    ring_acquire();
    job          = JOB_READ;
    job_address  = address;
    job_expected = STATUS_DONE;
    job_compare  = 1'b1;
    job_value    = expected;
    job_mask     = mask;
    ask_agent();
  endtask

  task automatic poll_register(input int address, input logic [15:0] expected, input logic [15:0] mask,
                               input int limit = 40);
    logic [15:0] data;
    for (int count = 0; count < limit; count++) begin
      ring_read(address, data);
      if ((data & mask) === (expected & mask)) return;
    end
    fail($sformatf("register %02h stays at %04h, waiting for %04h (mask %04h)", address, data, expected, mask));
  endtask

  // Once the enable write is answered, STAT shows the line starting and then
  // in service, never both and never neither.
  task automatic wait_in_service(input int line);
    logic [15:0] data;
    for (int count = 0; count < 40; count++) begin
      ring_read(STAT + line, data);
      if (data[1:0] === 2'b01) return;
      if (data[1:0] !== 2'b10) begin
        fail($sformatf("STAT(%0d) reads %04h after the line was enabled", line, data));
        return;
      end
    end
    fail($sformatf("line %0d does not come into service", line));
  endtask

  task automatic read_lanes();
    logic [15:0] data;
    int blocks [6];
    ring_read(INFO, data);
    lanes = int'(data[3:0]);
    if (data[15:4] !== 12'h000 || lanes < 4 || lanes > 8)
      fail($sformatf("INFO reads %04h, not a lane count from 4 to 8", data));
    if (lanes < 4) lanes = 4;
    blocks = '{32, 32, 24, 24, 16, 16};
    slots = 0;
    foreach (blocks[index]) slots += (blocks[index] + lanes - 1) / lanes;
  endtask

  // ==========================================================================
  // Sessions
  // ==========================================================================

  task automatic load_coefficients(input int set);
    for (int index = 0; index < 24; index++) ring_write(TXI + index, coefficient(set, index));
    for (int index = 0; index < 24; index++) ring_write(TXQ + index, coefficient(set, 24 + index));
  endtask

  // Enables the line of a session, waits until it is in service and arms the
  // engine in hold mode.
  task automatic session_start(input int index);
    int line;
    line = header(index, 0);
    ring_write(EXP + line, 16'(header(index, 3)));
    ring_write(CTRL + line, 16'(header(index, 2) | 1));
    wait_in_service(line);
    session_begin(index);
  endtask

  task automatic session_begin(input int index);
    int line;
    line = header(index, 0);
    @(negedge clk);
    close_timing(line);
    session[line]     = index;
    passes[line]      = header(index, 1);
    rx_base[line]     = header(index, 5);
    sym_base[line]    = header(index, 6);
    dec_base[line]    = header(index, 7);
    tx_base[line]     = header(index, 8);
    event_count[line] = header(index, 4);
    event_base[line]  = header(index, 9);
    event_next[line]  = 0;
    rx_sent[line]     = 0;
    rx_limit[line]    = 1 << 30;
    dec_seen[line]    = 0;
    tx_seen[line]     = 0;
    judge_next[line]  = 0;
    stop_from[line]   = NEVER;
    sym_pushed[line]  = 0;
    outstanding[line] = 0;
    settle[line]      = 0;
    mode[line]        = MODE_HOLD;
    gap[line]         = 1;
    last_rx[line]     = 0;
    extra_flags[line] = 16'h0000;
    raw[line]         = 0;
    pattern_size[line] = 0;
    junk[line]        = 0;
    active[line]      = 1;
  endtask

  // A run that paces a line within the rated load for the lines now in
  // service must judge the timing of some symbol.
  function automatic void note_rated(input int sample_period);
    int busy;
    busy = 0;
    for (int line = 0; line < LINES; line++)
      if (service_count[line] > 0 && service_to[line][(service_count[line] - 1) % SERVICE_RECORD] >= cycle) busy++;
    if (sample_period >= RATED_LEAST && sample_period <= RATED_MOST
        && 2 * sample_period >= busy * slots + lanes + RATED_SPARE)
      rated_pacing = 1;
  endfunction

  task automatic set_paced(input int line, input int sample_period, input int phase);
    @(negedge clk);
    period[line]    = sample_period;
    next_time[line] = cycle + phase;
    mode[line]      = MODE_PACED;
    pattern_size[line] = 0;
    note_rated(sample_period);
  endtask

  // New pace from the pair after the next whole one
  task automatic repace(input int line, input int sample_period);
    int sent;
    sent = rx_sent[line] + (rx_sent[line] % 2 == 0 ? 2 : 1);
    while (rx_sent[line] < sent) @(negedge clk);
    period[line]    = sample_period;
    next_time[line] = last_rx[line] + sample_period;
    note_rated(sample_period);
  endtask

  // Receive samples from cycle `first` on, spaced by the intervals in turn
  function automatic void set_pattern(input int line, input longint first, input int intervals [8], input int size);
    for (int index = 0; index < 8; index++) pattern[line][index] = intervals[index];
    pattern_size[line] = size;
    next_time[line]    = first;
    mode[line]         = MODE_PACED;
  endfunction

  task automatic set_saturated(input int line, input int spacing);
    @(negedge clk);
    gap[line]  = spacing;
    mode[line] = MODE_SATURATED;
  endtask

  // Saturated, except that every fourth sample waits a long pause. The pass
  // after the pause spaces its samples by half of it, and the gap lets the
  // first of them leave before the next sample shortens the spacing, so the
  // next pass takes its symbol while the others are still due.
  task automatic set_surging(input int line, input int pause);
    @(negedge clk);
    gap[line]    = 12;
    period[line] = pause;
    mode[line]   = MODE_SURGE;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_session_outputs(input int line, input int limit = 40000);
    int waited;
    waited = 0;
    while ((dec_seen[line] < passes[line] || tx_seen[line] < 4 * passes[line]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("line %0d session %0d stalls at %0d of %0d decisions and %0d of %0d transmit samples (%0d samples sent)",
                     line, session[line], dec_seen[line], passes[line], tx_seen[line], 4 * passes[line], rx_sent[line]));
      finish_bench();
    end
  endtask

  // Waits for every output of the session, takes the line out of service and
  // checks and clears its sticky flags.
  task automatic session_finish(input int line);
    logic [15:0] expected;
    wait_session_outputs(line);
    wait_cycles(40);
    ring_write(CTRL + line, 16'h0000);
    poll_register(STAT + line, 16'h0000, 16'h0003);
    expected = 16'(header(session[line], 11)) | extra_flags[line];
    expect_register(STAT + line, expected, 16'hFFFF);
    ring_write(STAT + line, FLAGS);
    expect_register(STAT + line, 16'h0000, 16'hFFFF);
    @(negedge clk);
    close_timing(line);
    active[line] = 0;
    mode[line]   = MODE_HOLD;
  endtask

  task automatic drop_session(input int line);
    close_timing(line);
    active[line] = 0;
    mode[line]   = MODE_HOLD;
  endtask

  task automatic wait_decisions(input int line, input int count, input int limit = 40000);
    int waited;
    waited = 0;
    while (dec_seen[line] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("line %0d waits for decision %0d", line, count));
      finish_bench();
    end
  endtask

  // ==========================================================================
  // Events: configuration writes from a given pass
  // ==========================================================================

  initial begin : event_server
    forever begin
      @(negedge clk);
      for (int line = 0; line < LINES; line++) begin
        if (active[line] != 0 && raw[line] == 0 && event_next[line] < event_count[line]) begin
          int base;
          base = event_base[line] + 3 * event_next[line];
          if (word(base) <= dec_seen[line]) begin
            ring_write(word(base + 1), vec[base + 2]);
            event_next[line]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reset and start-up
  // ==========================================================================

  task automatic clear_state();
    errors            = 0;
    decisions_checked = 0;
    samples_checked   = 0;
    timing_judged     = 0;
    timing_errors     = 0;
    timing_unjudged   = 0;
    rated_pacing      = 0;
    frames_checked    = 0;
    latency_checked   = 0;
    latency_cut       = 0;
    cycle             = 0;
    lanes             = 6;
    slots             = 26;
    queue_head        = 0;
    queue_tail        = 0;
    stage_count       = 0;
    burst_mode        = 0;
    reversed_bursts   = 0;
    manual_symbol     = 0;
    burst_interval    = 100;
    next_burst        = 0;
    ready_mode        = 0;
    ready_seed        = 32'h1234_5679;
    lossy             = 0;
    lossy_count       = 0;
    decision_total    = 0;
    held_valid        = 1'b0;
    held_line         = 3'd0;
    held_data         = 6'd0;
    check_outputs_low = 0;
    judging           = 0;
    ring_lock         = 0;
    answers           = 0;
    answer_length     = 0;
    collect_count     = 0;
    sent_count        = 0;
    transfers         = 0;
    test_start        = 0;
    test_exact        = 1'b0;
    test_fails        = 16'h0000;
    clear_faults();
    for (int line = 0; line < LINES; line++) begin
      active[line]      = 0;
      raw[line]         = 0;
      junk[line]        = 0;
      session[line]     = 0;
      passes[line]      = 0;
      rx_base[line]     = 0;
      sym_base[line]    = 0;
      dec_base[line]    = 0;
      tx_base[line]     = 0;
      event_base[line]  = 0;
      event_count[line] = 0;
      event_next[line]  = 0;
      rx_sent[line]     = 0;
      rx_limit[line]    = 0;
      dec_seen[line]    = 0;
      tx_seen[line]     = 0;
      judge_next[line]  = 0;
      stop_from[line]   = NEVER;
      sym_pushed[line]  = 0;
      outstanding[line] = 0;
      settle[line]      = 0;
      mode[line]        = MODE_HOLD;
      period[line]      = 133;
      gap[line]         = 1;
      next_time[line]   = 0;
      last_rx[line]     = 0;
      raw_count[line]   = 0;
      manual_rx[line]   = 0;
      extra_flags[line] = 16'h0000;

      pattern_size[line]  = 0;
      service_count[line] = 0;
    end
    for (int index = 0; index < 8; index++) answer_bytes[index] = 8'h00;
    for (int index = 0; index < 16; index++) collect[index] = 8'h00;
  endtask

  // The first reset falls while scan_mode passes it straight through the
  // reset synchronizers, before any clock edge. From a random start the
  // synchronized resets may begin low, and without a falling edge on them a
  // flop behind a closed clock gate is never reset in simulation.
  task automatic startup();
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    rx_sample      = '0;
    rx_valid       = '0;
    sym_valid      = 1'b0;
    sym_line       = 3'd0;
    sym_data       = 6'd0;
    dec_ready      = 1'b1;
    rx_sample_next = '0;
    rx_valid_next  = '0;
    sym_valid_next = 1'b0;
    sym_line_next  = 3'd0;
    sym_data_next  = 6'd0;
    dec_ready_next = 1'b1;
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b1;
    scan_in       = 8'h00;
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    scan_mode  = 1'b0;
    repeat (4) @(posedge ring_clk);
    judging = 1;
    #7.0 ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.0 rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    read_lanes();
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // No clk edge within CLEAR_NS of the ring edge at `at`
  function automatic bit clear_of_clk(input realtime at);
    real next;
    next = clk_phase_at(at);
    return next > CLEAR_NS && period_ns - next > CLEAR_NS;
  endfunction

  // Sends a five-byte frame to this node and gives the edge that performs it
  // at the earliest, the fifth clk edge after the ring edge that samples the
  // frame's end. The request's synchronizer can add one edge, unless `exact`
  // says that the ring edge was clear of the clk edges.
  task automatic ring_timed(input logic [7:0] head, input int address, input logic [15:0] data,
                            output logic [15:0] out_data, output logic [7:0] out_status,
                            output longint performed, output bit exact);
    ring_acquire();
    job         = JOB_TIMED;
    job_head    = head;
    job_address = address;
    job_data    = data;
    ask_agent();
    out_data   = back_data;
    out_status = back_status;
    performed  = job_performed;
    exact      = job_exact;
  endtask

  task automatic timed_exchange();
    for (int index = 0; index < 16; index++) job_bytes[index] = 8'h00;
    job_bytes[0] = job_head;
    job_bytes[1] = 8'(job_address);
    job_bytes[2] = job_data[15:8];
    job_bytes[3] = job_data[7:0];
    send_bytes(job_bytes, 5);
    @(posedge ring_clk);
    job_performed = edge_after($realtime, WRITE_EDGE);
    job_exact     = clear_of_clk($realtime);
    ring_wait_answer(job_answered, 200, job_got);
    if (job_got) begin
      repeat (2) @(posedge ring_clk);
      if (answers != job_answered + 1) fail($sformatf("%0d frames came back for one", answers - job_answered));
    end
    ring_release();
    frames_checked++;
    back_data   = {answer_bytes[2], answer_bytes[3]};
    back_status = answer_bytes[4];
    if (!job_got) begin
      fail($sformatf("no answer to the frame %02h %02h %04h", job_head, job_address, job_data));
      back_status = 8'h00;
    end else begin
      if (back_status != STATUS_NOT_READY) transfers++;
      if (answer_bytes[0] !== job_head || answer_bytes[1] !== 8'(job_address))
        fail($sformatf("frame %02h %02h answered as %02h %02h", job_head, job_address, answer_bytes[0],
                       answer_bytes[1]));
    end
  endtask

  // A read performed at edge P returns the state after edge P - 1, and the
  // test clears running and sets done at edge S + 5,124. S and P are each
  // known to one edge unless their frames ended clear of the clk edges, so
  // a read within the remaining doubt may show either.
  function automatic void judge_test(input longint performed, input bit exact, input logic [15:0] value,
                                     input string what);
    logic [15:0] lane_bits;
    logic [15:0] found;
    bit          surely_running;
    bit          surely_done;
    lane_bits      = 16'(((1 << lanes) - 1) << 8);
    found          = value & lane_bits;
    surely_running = performed + (exact ? 0 : 1) <= test_start + TEST_CYCLES;
    surely_done    = performed >= test_start + (test_exact ? 0 : 1) + TEST_CYCLES + 1;
    if ($isunknown(value) || (value & ~(lane_bits | MBIST_RUNNING | MBIST_DONE)) != 16'h0000)
      fail($sformatf("%s: MBIST reads %04h, with bits that the register does not hold", what, value));
    else if (value[1:0] == 2'b10 && !surely_running) begin
      if (found != test_fails)
        fail($sformatf("%s: MBIST reads %04h once done, expected fail bits %04h", what, value, test_fails));
    end else if (value[1:0] == 2'b01 && !surely_done) begin
      if ((found & ~test_fails) != 16'h0000)
        fail($sformatf("%s: MBIST reads %04h while running, where only %04h may fail", what, value, test_fails));
      else if (found != 16'h0000 && performed <= test_start + FIRST_COMPARE - 1)
        fail($sformatf("%s: MBIST reads %04h at S + %0d, before the first compare", what, value,
                       performed - test_start));
    end else begin
      fail($sformatf("%s: MBIST reads %04h, performed at S + %0d, expected %0s", what, value,
                     performed - test_start, surely_running ? "running" : surely_done ? "done" : "running or done"));
    end
  endfunction

  task automatic test_read(output logic [15:0] value, output longint performed, output bit exact,
                           input string what);
    logic [7:0] status;
    ring_timed(OP_READ, MBIST, 16'h0000, value, status, performed, exact);
    if (status !== STATUS_DONE) fail($sformatf("%s: read of MBIST answered status %02h", what, status));
    judge_test(performed, exact, value, what);
  endtask

  // Earliest edge that performs a frame sent from the ring edge `ahead`
  // periods after the present one
  function automatic longint perform_edge(input int ahead);
    return edge_after($realtime + (FRAME_EDGES + ahead) * RING_PERIOD, WRITE_EDGE);
  endfunction

  // Waits for the ring edge from which a frame sent at once is performed
  // from edge `target` on
  task automatic wait_to_perform(input longint target);
    forever begin
      @(posedge ring_clk);
      if (perform_edge(0) >= target) break;
    end
  endtask

  task automatic placed_read(input longint target, input longint latest, input string what,
                             output logic [15:0] value);
    longint performed;
    bit     exact;
    wait_to_perform(target);
    test_read(value, performed, exact, what);
    $display("memory test: %s performed at S + %0d, MBIST %04h", what, performed - test_start, value);
    if (performed < target || performed > latest)
      fail($sformatf("%s performed at S + %0d, outside S + %0d to S + %0d", what, performed - test_start,
                     target - test_start, latest - test_start));
  endtask

  task automatic set_fault(input int lane, input fault_kind_t kind, input int address, input int column,
                           input int other = 0, input logic value = 1'b0);
    fault_kind[lane]    = kind;
    fault_address[lane] = address;
    fault_bit[lane]     = column;
    fault_alias[lane]   = other;
    fault_value[lane]   = value;
  endtask

  // Starts a test with no line enabled, and reads it running. With `tight`
  // the start waits for a clk phase from which a later ring edge performs a
  // read at S + 5,124 with its frame's end clear of the clk edges, the last
  // edge that must still show running.
  task automatic test_begin(input logic [15:0] failing, input bit tight = 1'b0);
    logic [15:0] value;
    logic [7:0]  status;
    longint      performed;
    bit          exact;
    bit          found;
    test_fails = failing;
    if (tight) begin
      int span;
      span  = int'($floor(real'(TEST_CYCLES) * period_ns / RING_PERIOD + 0.5));
      found = 1'b0;
      for (int count = 0; count < 64 && !found; count++) begin
        @(posedge ring_clk);
        for (int ahead = span - 1; ahead <= span + 1; ahead++)
          if (perform_edge(ahead) - perform_edge(0) == TEST_CYCLES
              && clear_of_clk($realtime + (FRAME_EDGES + ahead) * RING_PERIOD))
            found = 1'b1;
      end
      if (!found) fail("no ring edge performs a read at S + 5124 clear of the clk edges");
    end
    ring_timed(OP_WRITE, MBIST, MBIST_START, value, status, test_start, test_exact);
    if (status !== STATUS_DONE || value !== MBIST_START)
      fail($sformatf("memory test start answered %04h status %02h", value, status));
    test_read(value, performed, exact, "first read");
    if (value[1:0] !== 2'b01) fail($sformatf("MBIST reads %04h right after the start", value));
  endtask

  // The read at `probe` -1 is performed at exactly S + 5,124, the last edge
  // that shows running, at +1 a few edges after done sets. Every test ends
  // with a read that must show done, and the fault is then taken away.
  task automatic test_end(input int probe);
    logic [15:0] value;
    longint      performed;
    bit          exact;
    if (probe < 0) begin
      wait_to_perform(test_start + TEST_CYCLES);
      test_read(value, performed, exact, "read before done");
      $display("memory test: read before done performed at S + %0d%0s, MBIST %04h", performed - test_start,
               exact ? " exactly" : "", value);
      if (performed != test_start + TEST_CYCLES || !exact)
        fail($sformatf("read before done performed at S + %0d, %0s, expected exactly S + %0d",
                       performed - test_start, exact ? "exactly" : "within one edge", TEST_CYCLES));
    end
    if (probe > 0)
      placed_read(test_start + TEST_CYCLES + 2, test_start + TEST_CYCLES + 2 + PROBE_SPAN, "read after done",
                  value);
    else
      placed_read(test_start + TEST_CYCLES + 2, NEVER, "read once done", value);
    if (value !== (MBIST_DONE | test_fails))
      fail($sformatf("memory test ends with MBIST %04h, expected %04h", value, MBIST_DONE | test_fails));
    clear_faults();
    expect_register(MBIST, MBIST_DONE | test_fails);
  endtask

  // The runs' memory tests are carried out by this one process, for the same
  // reason as the ring agent's frames. No session is open during a test, so
  // the event server does not compete for the ring meanwhile.
  initial begin : memory_tester
    forever begin
      wait (tester_state == AGENT_ASKED);
      perform_memory_test(tester_failing, tester_solid, tester_probe, tester_interfere);
      tester_state = AGENT_DONE;
    end
  end

  task automatic memory_test(input logic [15:0] failing, input logic [15:0] solid, input int probe,
                             input bit interfere = 1'b0);
    tester_failing   = failing;
    tester_solid     = solid;
    tester_probe     = probe;
    tester_interfere = interfere;
    tester_state     = AGENT_ASKED;
    wait (tester_state == AGENT_DONE);
    tester_state = AGENT_IDLE;
  endtask

  // One test. `solid` holds the fail bits that the solid background finds,
  // which a read between the two backgrounds shows alone. With `interfere`
  // a second start and an enable of line 2 are refused in the middle of it.
  task automatic perform_memory_test(input logic [15:0] failing, input logic [15:0] solid, input int probe,
                                     input bit interfere);
    logic [15:0] value;
    logic [7:0]  status;
    longint      performed;
    bit          exact;
    test_begin(failing, probe < 0);
    placed_read(test_start + SOLID_LAST + 2, test_start + ALTERNATE_FIRST - 1, "read between the backgrounds",
                value);
    if (value !== (MBIST_RUNNING | solid))
      fail($sformatf("MBIST reads %04h between the backgrounds, expected %04h", value, MBIST_RUNNING | solid));
    if (interfere) begin
      ring_timed(OP_WRITE, MBIST, MBIST_START, value, status, performed, exact);
      if (status !== STATUS_REFUSED) fail($sformatf("start during a test answered status %02h", status));
      ring_timed(OP_WRITE, CTRL + 2, 16'h0003, value, status, performed, exact);
      if (status !== STATUS_REFUSED) fail($sformatf("enable of line 2 during a test answered status %02h", status));
      service_close(2, cycle, 0);
      expect_register(CTRL + 2, 16'h0000);
      expect_register(STAT + 2, 16'h0000);
      test_read(value, performed, exact, "read after the refusals");
      if ((value & 16'hFF00) !== solid) fail($sformatf("MBIST reads %04h after the refusals", value));
    end
    test_end(probe);
    if (interfere) begin
      expect_register(CTRL + 2, 16'h0000);
      expect_register(STAT + 2, 16'h0000);
    end
  endtask

  // A test with a cell in lane 1 that cannot fall is cut by a core reset
  // once its fail bit shows, which is by the end of M3 whatever the cell
  // held at the start. The first frame that the node serves after the reset
  // finds MBIST cleared, and the test never comes back.
  task automatic test_cut_by_core_reset();
    logic [7:0]  bytes [16];
    logic [15:0] value;
    int          answered;
    bit          got;
    set_fault(1, FAULT_NO_FALL, 8'h21, 3);
    test_begin(16'h0200);
    placed_read(test_start + 2000, test_start + 2000 + PROBE_SPAN, "read before the core reset", value);
    if (value !== (MBIST_RUNNING | 16'h0200))
      fail($sformatf("MBIST reads %04h before the core reset, expected %04h", value, MBIST_RUNNING | 16'h0200));

    ring_acquire();
    wait_cycles(20);
    #1.3;
    rst_n = 1'b0;
    @(negedge clk);
    check_outputs_low = 1;
    #(RESET_LEAST_NS);
    clear_faults();

    // release with a read whose status byte lands on the fourth ring edge
    for (int index = 0; index < 16; index++) bytes[index] = 8'h00;
    bytes[0] = OP_READ;
    bytes[1] = 8'(MBIST);
    answered = answers;
    start_send(bytes, 5);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #10.0;
    check_outputs_low = 0;
    rst_n = 1'b1;
    wait_agent();
    ring_wait_answer(answered, 100, got);
    repeat (2) @(posedge ring_clk);
    frames_checked++;
    value = {answer_bytes[2], answer_bytes[3]};
    if (!got || answers != answered + 1 || answer_bytes[4] !== STATUS_DONE || answer_bytes[1] !== 8'(MBIST)
        || value !== 16'h0000)
      fail($sformatf("first read of MBIST after the core reset answered %0d: %02h %04h status %02h", got,
                     answer_bytes[1], value, answer_bytes[4]));
    if (got) transfers++;
    ring_release();
  endtask

  // Reads MBIST once the cut test would have ended
  task automatic check_test_gone();
    while (cycle <= test_start + TEST_CYCLES + 10) @(posedge clk);
    expect_register(MBIST, 16'h0000);
  endtask

  // A clean test goes on through a ring reset that falls while the bridge
  // carries a read of MBIST. The first frame that the node takes after the
  // reset reads it running, and the test ends on time.
  task automatic test_through_ring_reset();
    logic [7:0]  bytes [16];
    logic [15:0] value;
    longint      performed;
    bit          exact;
    int          answered;
    bit          got;
    test_begin(16'h0000);
    wait_to_perform(test_start + 1500);

    ring_acquire();
    for (int index = 0; index < 16; index++) bytes[index] = 8'h00;
    bytes[0] = OP_READ;
    bytes[1] = 8'(MBIST);
    answered = answers;
    ring_send(bytes, 5);
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    transfers = 0;

    // a frame whose first byte is sampled at the third edge after release
    @(posedge ring_clk);
    ring_send(bytes, 5);
    @(posedge ring_clk);
    performed = edge_after($realtime, WRITE_EDGE);
    exact     = clear_of_clk($realtime);
    ring_wait_answer(answered, 100, got);
    repeat (2) @(posedge ring_clk);
    frames_checked++;
    value = {answer_bytes[2], answer_bytes[3]};
    if (!got || answers != answered + 1 || answer_bytes[4] !== STATUS_DONE || answer_bytes[1] !== 8'(MBIST))
      fail($sformatf("%0d answers after the ring reset, the last %02h %04h status %02h, expected one to the first frame",
                     answers - answered, answer_bytes[1], value, answer_bytes[4]));
    else begin
      judge_test(performed, exact, value, "first read after the ring reset");
      if (value !== MBIST_RUNNING) fail($sformatf("MBIST reads %04h after the ring reset", value));
    end
    if (got) transfers++;
    ring_release();
    test_end(1);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    real full_from;
    real full_to;
    real two_from;
    real two_to;
    real idle_from;
    real idle_to;
    load_coefficients(0);
    for (int index = 0; index < LINES; index++) session_start(index);
    for (int line = 0; line < LINES; line++) set_paced(line, 133, 10 + 22 * line);
    wait_decisions(5, 2);
    full_from = $realtime;
    for (int line = 2; line < LINES; line++) wait_session_outputs(line);
    full_to = $realtime;
    for (int line = 2; line < LINES; line++) session_finish(line);
    wait_cycles(100);
    two_from = $realtime;
    wait_decisions(0, passes[0]);
    wait_decisions(1, passes[1]);
    two_to = $realtime;
    session_finish(0);
    session_finish(1);
    wait_cycles(100);
    idle_from = $realtime;
    wait_cycles(3000);
    idle_to = $realtime;
    $display("FIGURE full_from_ns %0.1f", full_from);
    $display("FIGURE full_to_ns %0.1f", full_to);
    $display("FIGURE two_from_ns %0.1f", two_from);
    $display("FIGURE two_to_ns %0.1f", two_to);
    $display("FIGURE idle_from_ns %0.1f", idle_from);
    $display("FIGURE idle_to_ns %0.1f", idle_to);
    if (two_to - two_from < 2000.0 * period_ns || full_to - full_from < 2000.0 * period_ns)
      fail("a power window is shorter than 2000 cycles");
  endtask

  // ==========================================================================
  // Run: throughput
  // ==========================================================================

  task automatic run_throughput();
    int first;
    int last;
    real per_symbol;
    $display("FIGURE lanes %0d", lanes);
    load_coefficients(0);
    for (int index = 0; index < LINES; index++) session_start(index);
    for (int line = 0; line < LINES; line++) set_saturated(line, 2);
    first = decision_total + 30;
    last  = first + 150;
    while (decision_total <= last) @(posedge clk);
    per_symbol = real'(decision_time[last] - decision_time[first]) / real'(last - first);
    $display("FIGURE line_symbol_cycles %0.2f", per_symbol);
    $display("pass slots W = %0d at %0d lanes, bound %0.2f", slots, lanes, 144.0 / lanes + 8.0);
    if (per_symbol > 144.0 / lanes + 8.0)
      fail($sformatf("%0.2f cycles a line-symbol, over the bound of %0.2f", per_symbol, 144.0 / lanes + 8.0));
    if (per_symbol < real'(slots) - 0.01 || per_symbol > real'(slots) + 0.01)
      fail($sformatf("%0.2f cycles a line-symbol where back-to-back passes take %0d", per_symbol, slots));
    for (int index = first + 1; index <= last; index++) begin
      if (decision_from[index] != (decision_from[index - 1] + 1) % LINES)
        fail($sformatf("decision %0d is from line %0d after line %0d: not round robin", index,
                       decision_from[index], decision_from[index - 1]));
    end

    // line 5 enabled and at once disabled while the others keep the lanes
    // busy, so the disable may meet its start pass still waiting
    session_finish(5);
    ring_write(CTRL + 5, 16'h0001);
    ring_write(CTRL + 5, 16'h0000);
    poll_register(STAT + 5, 16'h0000, 16'h0003);
    wait_cycles(300);
    expect_register(STAT + 5, 16'h0000);
    for (int line = 0; line < LINES - 1; line++) session_finish(line);
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  // Makes the number of bridge transfers since the last ring reset odd, ending
  // with the given write.
  task automatic odd_transfers_ending(input int address, input logic [15:0] data);
    logic [15:0] value;
    if (transfers % 2 == 1) ring_read(INFO, value);
    ring_write(address, data);
    if (transfers % 2 != 1) fail("transfer count is not odd");
  endtask

  task automatic check_reset_release();
    // sym_ready stays low for the first three edges after rst_n rises
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      if (edge_count <= 3 && sym_ready !== 1'b0)
        fail($sformatf("sym_ready is high answered the edge %0d after reset", edge_count));
      if (edge_count == 4 && sym_ready !== 1'b1)
        fail("sym_ready is not high after the third edge after reset");
    end
  endtask

  task automatic run_core_reset();
    logic [7:0] bytes [16];
    logic [15:0] value;
    int answered;
    bit got;
    logic [7:0] head;
    logic [7:0] address;
    logic [15:0] data;
    logic [7:0] status;

    set_fault(1, FAULT_STUCK_AT_1, 8'hC3, 0);
    memory_test(16'h0200, 16'h0200, -1);
    test_cut_by_core_reset();
    load_coefficients(0);
    for (int index = 0; index < 4; index++) session_start(index);
    for (int line = 0; line < 4; line++) set_paced(line, 60, 5 + 17 * line);
    wait_decisions(3, 8);
    check_test_gone();

    // held write: line 5 enabled by the last of an odd number of transfers
    ring_write(EXP + 5, 16'h4321);
    odd_transfers_ending(CTRL + 5, 16'h0001);
    poll_register(STAT + 5, 16'h0001, 16'h0003);

    // reset in the middle of a write frame that would enable line 4
    ring_acquire();
    for (int index = 0; index < 16; index++) bytes[index] = 8'h00;
    bytes[0] = OP_WRITE;
    bytes[1] = 8'(CTRL + 4);
    bytes[2] = 8'h00;
    bytes[3] = 8'h01;
    answered = answers;
    start_send(bytes, 5);
    repeat (3) @(posedge ring_clk);
    #11.0;
    rst_n = 1'b0;
    @(negedge clk);
    for (int line = 0; line < LINES; line++) begin
      if (line < 4 && dec_seen[line] < 4) fail($sformatf("line %0d had few decisions answered the reset", line));
      drop_session(line);
      junk[line] = 1;
    end
    queue_head = queue_tail;
    check_outputs_low = 1;
    wait_agent();
    ring_wait_answer(answered, 100, got);
    {head, address, data, status} = {answer_bytes[0], answer_bytes[1], answer_bytes[2], answer_bytes[3], answer_bytes[4]};
    frames_checked++;
    if (!got || status !== STATUS_NOT_READY || head !== OP_WRITE || address !== 8'(CTRL + 4) || data !== 16'h0001)
      fail($sformatf("write cut by the core reset answered %0d: %02h %02h %04h status %02h", got, head, address,
                     data, status));
    ring_release();

    // frames while the core is in reset
    ring_acquire();
    ring_frame(OP_READ, 8'(CTRL + 0), 16'h0000, 8'h00, 5, got, head, address, data, status);
    frames_checked++;
    if (!got || status !== STATUS_NOT_READY || head !== OP_READ || data !== 16'h0000)
      fail($sformatf("read in core reset answered %0d: %02h %04h status %02h", got, head, data, status));
    ring_frame(OP_WRITE | 8'h01, 8'(CTRL + 2), 16'h0001, 8'h00, 5, got, head, address, data, status);
    frames_checked++;
    if (!got || status !== 8'h00 || head !== OP_WRITE || address !== 8'(CTRL + 2) || data !== 16'h0001)
      fail($sformatf("frame for the next node in core reset left as %02h %02h %04h status %02h", head, address,
                     data, status));
    ring_release();

    // a symbol offered through the reset, taken in the first ready cycle
    @(negedge clk);
    manual_symbol = 1;
    @(posedge clk);
    sym_valid_next = 1'b1;
    sym_line_next  = 3'd0;
    sym_data_next  = 6'h2A;
    wait_cycles(20);

    // release with a frame whose status byte lands on the fourth ring edge; a
    // read, so that an answer given ahead of the access shows
    ring_acquire();
    bytes[0] = OP_READ;
    bytes[1] = 8'(INFO);
    bytes[2] = 8'h00;
    bytes[3] = 8'h00;
    bytes[4] = 8'h00;
    answered = answers;
    start_send(bytes, 5);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #10.0;
    check_outputs_low = 0;
    rst_n = 1'b1;
    check_reset_release();
    sym_valid_next = 1'b0;
    @(negedge clk);
    manual_symbol = 0;
    wait_agent();
    ring_wait_answer(answered, 100, got);
    {head, address, data, status} = {answer_bytes[0], answer_bytes[1], answer_bytes[2], answer_bytes[3], answer_bytes[4]};
    frames_checked++;
    if (!got || status !== STATUS_DONE || address !== 8'(INFO) || data !== 16'(lanes))
      fail($sformatf("read of INFO right after the core reset answered %0d: %02h %02h %04h status %02h", got, head,
                     address, data, status));
    if (got) transfers++;
    ring_release();
    for (int line = 0; line < LINES; line++) junk[line] = 0;
    ring_write(EXP + 2, 16'h2468);

    // configuration cleared, nothing repeated
    expect_register(EXP + 2, 16'h2468);
    expect_register(STAT + 0, FLAG_SYM_DROP);
    ring_write(STAT + 0, FLAGS);
    for (int line = 0; line < LINES; line++) begin
      expect_register(CTRL + line, 16'h0000);
      expect_register(STAT + line, 16'h0000);
      if (line != 2) expect_register(EXP + line, 16'h0000);
    end
    expect_register(TXI + 5, 16'h0000);
    expect_register(TXQ + 11, 16'h0000);
    wait_cycles(400);
    expect_register(STAT + 4, 16'h0000);
    expect_register(STAT + 5, 16'h0000);
    ring_write(EXP + 2, 16'h0000);

    // traffic again from a clean start
    load_coefficients(0);
    session_start(4);
    session_start(5);
    set_paced(0, 60, 5);
    set_paced(1, 60, 31);
    session_finish(0);
    session_finish(1);

    // second reset while the bridge carries a write, after an odd number of
    // transfers that ends with line 3 enabled
    odd_transfers_ending(CTRL + 3, 16'h0001);
    poll_register(STAT + 3, 16'h0001, 16'h0003);
    ring_acquire();
    bytes[0] = OP_WRITE;
    bytes[1] = 8'(EXP + 3);
    bytes[2] = 8'h55;
    bytes[3] = 8'h55;
    bytes[4] = 8'h00;
    answered = answers;
    ring_send(bytes, 5);
    #3.0;
    rst_n = 1'b0;
    ring_wait_answer(answered, 100, got);
    frames_checked++;
    check_not_ready(got, OP_WRITE, 8'(EXP + 3), 16'h5555, "write cut by the second core reset");
    ring_release();
    wait_cycles(30);
    #1.7;
    rst_n = 1'b1;
    wait_cycles(4);
    repeat (5) @(posedge ring_clk);
    expect_register(INFO, 16'(lanes));
    wait_cycles(600);
    for (int line = 0; line < LINES; line++) begin
      expect_register(CTRL + line, 16'h0000);
      expect_register(EXP + line, 16'h0000);
      expect_register(STAT + line, 16'h0000);
    end

    reset_races(96);
    reset_after_transfer();
    reset_under_samples();
    reset_before_decision(2);
  endtask

  // An access that rst_n cuts before the core can take its request is never
  // performed, so its frame must come back unchanged with status 0x05.
  task automatic check_not_ready(input bit got, input logic [7:0] head, input logic [7:0] address,
                                 input logic [15:0] data, input string what);
    if (!got || answer_bytes[4] !== STATUS_NOT_READY || answer_bytes[0] !== head || answer_bytes[1] !== address
        || {answer_bytes[2], answer_bytes[3]} !== data)
      fail($sformatf("%s answered %0d: %02h %02h %02h%02h status %02h, expected status %02h", what, got,
                     answer_bytes[0], answer_bytes[1], answer_bytes[2], answer_bytes[3], answer_bytes[4],
                     STATUS_NOT_READY));
  endtask

  // Core resets that cut a read, swept over the phases of the two clocks.
  // The reset stays low between rounds. Two rounds in three release it and
  // serve one read first, so the core has acknowledged an odd number of
  // transfers. The third releases it only while the read is on its way, so
  // the read ends as the node sees the core come out of reset.
  task automatic reset_races(input int rounds);
    logic [7:0] bytes [16];
    logic [15:0] value;
    int answered;
    bit got;
    for (int index = 0; index < 16; index++) bytes[index] = 8'h00;
    rst_n = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      bit early;
      early = round % 3 == 2;
      wait_cycles(14 + round % 7);
      #(1.0 + 0.47 * (round % 16));
      if (!early) begin
        check_outputs_low = 0;
        rst_n = 1'b1;
        repeat (3 + round % 2) @(posedge ring_clk);
        ring_read(INFO, value);
        if (value !== 16'(lanes)) fail($sformatf("INFO reads %04h after core reset %0d of the races", value, round));
      end

      ring_acquire();
      bytes[0] = OP_READ;
      bytes[1] = 8'(round % 4 < 2 ? INFO : CTRL + round % LINES);
      answered = answers;
      start_send(bytes, 5);
      if (early) begin
        repeat (1 + round / 3 % 5) @(posedge ring_clk);
        #7.0;
        check_outputs_low = 0;
        rst_n = 1'b1;
      end
      wait_agent();
      if (round % 2 == 1) @(posedge ring_clk);
      #3.0;
      rst_n = 1'b0;
      @(negedge clk);
      check_outputs_low = 1;
      ring_wait_answer(answered, 100, got);
      frames_checked++;
      check_not_ready(got, OP_READ, bytes[1], 16'h0000, $sformatf("read cut by core reset %0d of the races", round));
      ring_release();
    end
    wait_cycles(20);
    check_outputs_low = 0;
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    expect_register(INFO, 16'(lanes));
  endtask

  // A symbol taken at the edge before a core reset is lost with the FIFO and
  // sets no flag. The reset falls a quarter period after that edge and lasts
  // the shortest pulse that rst_n allows.
  task automatic reset_after_transfer();
    ring_acquire();
    @(negedge clk);
    manual_symbol = 1;
    wait_cycles(2);
    @(negedge clk);
    sym_valid_next = 1'b1;
    sym_line_next  = 3'd0;
    sym_data_next  = 6'h2A;
    @(negedge clk);
    if (sym_valid !== 1'b1 || sym_ready !== 1'b1) fail("no symbol transfer ahead of the shortest core reset");
    @(posedge clk);
    sym_valid_next = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(negedge clk);
    check_outputs_low = 1;
    #(RESET_LEAST_NS - period_ns / 4.0);
    check_outputs_low = 0;
    rst_n = 1'b1;
    check_reset_release();
    @(negedge clk);
    manual_symbol = 0;
    ring_release();
    wait_cycles(40);
    if (sym_ready !== 1'b1) fail("sym_ready is not high after the shortest core reset");
    for (int line = 0; line < LINES; line++) expect_register(STAT + line, 16'h0000);
    expect_register(CTRL + 0, 16'h0000);
  endtask

  // Each line in turn makes one pass with no session, and rst_n falls in the
  // middle of a cycle in which the line presents a transmit sample. Outputs
  // are low in reset, so no valid may be high at the next edge.
  task automatic reset_under_samples();
    for (int line = 0; line < LINES; line++) begin
      int waited;
      @(negedge clk);
      raw[line]       = 1;
      manual_rx[line] = 1;
      ring_write(CTRL + line, 16'h0001);
      wait_in_service(line);
      ring_acquire();
      for (int count = 0; count < 2; count++) begin
        @(posedge clk);
        rx_valid_next[line]  = 1'b1;
        rx_sample_next[line] = 14'(1000 * count + 100 * line);
      end
      @(posedge clk);
      rx_valid_next[line] = 1'b0;

      waited = 0;
      while (tx_valid[line] !== 1'b1 && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 1000) fail($sformatf("line %0d sends no transmit sample ahead of the core reset", line));
      rst_n = 1'b0;
      check_outputs_low = 1;
      #(RESET_LEAST_NS);
      check_outputs_low = 0;
      rst_n = 1'b1;
      repeat (6) @(posedge ring_clk);
      ring_release();
      @(negedge clk);
      raw[line]       = 0;
      manual_rx[line] = 0;
    end
    for (int line = 0; line < LINES; line++) expect_register(STAT + line, 16'h0000);
  endtask

  // A core reset falls one edge after the last accumulate of a pass, before
  // its pass_done, so the pass never decides. The edge of the last
  // accumulate follows from the constants of the cut restarts.
  //
  // The RTL's decision_latency assertion has no reset term and is off for
  // this case alone. The bound checker switches off that one assertion.
  // Without it the bench can name no more than the DUT, so it switches off
  // the DUT's assertions; Verilator would switch off every assertion
  // whatever scope it was given.
  task automatic reset_before_decision(input int line);
    longint sent;
    longint accumulated;
    int     cut;
    int     decided;
    @(negedge clk);
    raw[line]       = 1;
    manual_rx[line] = 1;
    ring_write(CTRL + line, 16'h0001);
    wait_in_service(line);
    ring_acquire();

    // two samples, sent after the next two edges
    @(negedge clk);
    rx_valid_next[line]  = 1'b1;
    rx_sample_next[line] = 14'(300);
    @(negedge clk);
    rx_sample_next[line] = 14'(1800);
    sent = cycle;
    @(negedge clk);
    rx_valid_next[line] = 1'b0;

    // reset 1.3 ns after the edge that follows the last accumulate
    accumulated = sent + GRANT_DELAY + DECISION_DELAY - 1 - DECISION_BOUND;
    while (cycle < accumulated + 1) @(negedge clk);
    latency_reset_case = 1'b1;
    if (!latency_checker) $assertoff(0, dut);
    cut     = latency_cut;
    decided = raw_count[line];
    @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    check_outputs_low = 1;
    #(RESET_LEAST_NS);
    check_outputs_low = 0;
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    if (!latency_checker) $asserton(0, dut);
    latency_reset_case = 1'b0;
    ring_release();

    $display("decision latency: core reset 1.3 ns after edge %0d, one after the last accumulate of line %0d at %0d",
             accumulated + 1, line, accumulated);
    if (latency_checker && latency_cut != cut + 1)
      fail("decision latency: the core reset did not cut a pass between its last accumulate and pass_done");
    if (raw_count[line] != decided) fail($sformatf("line %0d decided the pass that the core reset cut", line));
    @(negedge clk);
    raw[line]       = 0;
    manual_rx[line] = 0;
    expect_register(STAT + line, 16'h0000);
  endtask

  // ==========================================================================
  // Run: ring reset
  // ==========================================================================

  task automatic ring_reset_pulse(input int cycles_low);
    ring_rst_n = 1'b0;
    repeat (cycles_low) @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    transfers = 0;
  endtask

  task automatic run_ring_reset();
    logic [7:0] bytes [16];
    logic [15:0] value;
    logic [15:0] kept;
    int answered;
    bit got;

    test_through_ring_reset();
    load_coefficients(0);
    for (int index = 0; index < 4; index++) session_start(index);
    for (int line = 0; line < 4; line++) set_paced(line, 60, 7 + 15 * line);
    wait_decisions(3, 5);

    // line 5's symbol drop flag set, cleared by the last of an odd number of
    // transfers, and set again
    queue_symbol(5, 6'h11);
    wait_cycles(30);
    expect_register(STAT + 5, FLAG_SYM_DROP);
    odd_transfers_ending(STAT + 5, FLAG_SYM_DROP);
    queue_symbol(5, 6'h12);
    wait_cycles(30);

    // ring reset in the middle of a write frame
    ring_acquire();
    for (int index = 0; index < 16; index++) bytes[index] = 8'h00;
    bytes[0] = OP_WRITE;
    bytes[1] = 8'(EXP + 4);
    bytes[2] = 8'h11;
    bytes[3] = 8'h11;
    answered = answers;
    start_send(bytes, 5);
    repeat (3) @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    wait_agent();
    // a frame sent while the node is in reset is ignored
    bytes[1] = 8'(CTRL + 4);
    bytes[2] = 8'h00;
    bytes[3] = 8'h01;
    ring_send(bytes, 5);
    repeat (4) @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    transfers = 0;

    // a frame whose first byte is sampled at the third edge after release
    bytes[0] = OP_READ;
    bytes[1] = 8'(STAT + 5);
    bytes[2] = 8'h00;
    bytes[3] = 8'h00;
    @(posedge ring_clk);
    ring_send(bytes, 5);
    ring_wait_answer(answered, 100, got);
    frames_checked++;
    if (!got || answers != answered + 1)
      fail($sformatf("%0d answers after the ring reset, expected the one to the first frame", answers - answered));
    value = {answer_bytes[2], answer_bytes[3]};
    if (answer_bytes[4] !== STATUS_DONE || answer_bytes[1] !== 8'(STAT + 5) || value !== FLAG_SYM_DROP)
      fail($sformatf("first frame after the ring reset answered %02h %04h status %02h (a repeated flag clear reads 0000)",
                     answer_bytes[1], value, answer_bytes[4]));
    transfers++;
    ring_release();
    expect_register(EXP + 4, 16'h0000);
    expect_register(CTRL + 4, 16'h0000);
    expect_register(STAT + 4, 16'h0000);

    // second ring reset once the node holds a whole write frame, after an odd
    // number of transfers
    if (transfers % 2 == 0) ring_read(INFO, value);
    ring_acquire();
    bytes[0] = OP_WRITE;
    bytes[1] = 8'(EXP + 4);
    bytes[2] = 8'h22;
    bytes[3] = 8'h22;
    answered = answers;
    ring_send(bytes, 5);
    #1.0;
    ring_reset_pulse(6);
    repeat (100) @(posedge ring_clk);
    if (answers != answered) fail("a write frame cut by the ring reset was answered");
    ring_release();
    expect_register(STAT + 5, FLAG_SYM_DROP);
    ring_read(EXP + 4, kept);
    if (kept !== 16'h0000 && kept !== 16'h2222) fail($sformatf("EXP(4) reads %04h after the cut write", kept));
    $display("write cut by the second ring reset was %0s", kept == 16'h2222 ? "kept" : "dropped");
    wait_cycles(300);
    expect_register(EXP + 4, kept);
    expect_register(STAT + 5, FLAG_SYM_DROP);
    ring_write(STAT + 5, FLAGS);
    ring_write(EXP + 4, 16'h0000);
    for (int line = 0; line < 4; line++) session_finish(line);
  endtask

  // ==========================================================================
  // Runs: adapt, feedback, symbols
  // ==========================================================================

  task automatic run_sessions(input int first, input int count, input int sample_period, input int pause = 0);
    for (int index = first; index < first + count; index++) session_start(index);
    for (int index = first; index < first + count; index++) begin
      int line;
      line = header(index, 0);
      if (pause != 0) set_surging(line, pause);
      else if (sample_period == 0) set_saturated(line, 2);
      else set_paced(line, sample_period, 10 + 2 * (sample_period / 6) * line);
    end
    for (int index = first; index < first + count; index++) session_finish(header(index, 0));
  endtask

  task automatic run_adapt();
    load_coefficients(0);
    run_sessions(0, word(8), 0);

    // The pause outlasts the six lines' queue for the lanes, so every line of
    // the second batch flushes the samples of every other symbol.
    run_sessions(word(8), word(2) - word(8), 0, 600);
  endtask

  task automatic report_feedback(input int index);
    int line;
    int count;
    int right;
    int base;
    line  = header(index, 0);
    count = header(index, 12);
    base  = header(index, 13);
    right = 0;
    for (int pass = passes[line] - count; pass < passes[line]; pass++)
      if (vec[dec_base[line] + pass] == vec[base + pass - (passes[line] - count)]) right++;
    $display("feedback pair %0d on line %0d: %0d of the last %0d decisions equal the far-end symbols",
             header(index, 15), line, right, count);
    if (right != header(index, 14))
      fail($sformatf("feedback pair %0d: %0d decisions equal the far-end symbols, model %0d", header(index, 15),
                     right, header(index, 14)));
  endtask

  task automatic run_feedback();
    load_coefficients(0);
    for (int batch = 0; batch < 2; batch++) begin
      int first;
      int count;
      first = batch == 0 ? 0 : 6;
      count = batch == 0 ? 6 : 2;
      for (int index = first; index < first + count; index++) session_start(index);
      for (int index = first; index < first + count; index++) set_saturated(header(index, 0), 2);
      for (int index = first; index < first + count; index++) begin
        wait_session_outputs(header(index, 0));
        report_feedback(index);
      end
      for (int index = first; index < first + count; index++) session_finish(header(index, 0));
    end
  endtask

  task automatic expect_flags_only(input int flagged_line, input logic [15:0] flag);
    for (int line = 0; line < LINES; line++)
      expect_register(STAT + line, line == flagged_line ? flag : 16'h0000);
  endtask

  task automatic run_symbols();
    load_coefficients(0);

    // symbols for lines out of service, and for lines 6 and 7
    queue_symbol(5, 6'h3F);
    queue_symbol(6, 6'h01);
    queue_symbol(7, 6'h02);
    wait_cycles(40);
    expect_flags_only(5, FLAG_SYM_DROP);
    ring_write(STAT + 5, FLAGS);

    // six lines at their own phases, symbols in bursts against due order
    for (int index = 0; index < LINES; index++) session_start(index);
    burst_mode = 1;
    next_burst = cycle + burst_interval;
    for (int line = 0; line < LINES; line++) set_paced(line, 133, 10 + 44 * line);
    wait_decisions(0, 12);
    queue_symbol(7, 6'h15);
    queue_symbol(6, 6'h2B);
    for (int line = 0; line < LINES; line++) session_finish(line);
    burst_mode = 0;
    release_burst();
    $display("%0d bursts sent the symbols of several lines against their due order", reversed_bursts);
    if (reversed_bursts < 10) fail("too few bursts against due order");

    // a line again after its start pass, with no symbol for its first pass
    session_start(6);
    set_paced(2, 60, 5);
    session_finish(2);
  endtask

  // ==========================================================================
  // Run: transmit coefficients
  // ==========================================================================

  task automatic run_txcoef();
    logic [15:0] value;
    load_coefficients(0);
    session_start(0);
    session_start(1);
    set_paced(0, 60, 5);
    set_paced(3, 60, 35);

    // refused while lines are in service
    wait_decisions(0, word(8));
    ring_write(TXI + 3, 16'h1234, STATUS_REFUSED);
    ring_write(TXQ + 10, 16'hFEDC, STATUS_REFUSED);
    ring_write(TXI + 23, 16'h8000, STATUS_REFUSED);
    expect_register(TXI + 3, coefficient(0, 3));
    expect_register(TXQ + 10, coefficient(0, 34));
    expect_register(TXI + 23, coefficient(0, 23));
    session_finish(0);
    session_finish(3);

    // refused while a line is enabled but not yet in service
    ring_write(CTRL + 2, 16'h0001);
    ring_write(TXI + 0, 16'h7777, STATUS_REFUSED);
    ring_write(CTRL + 2, 16'h0000);
    poll_register(STAT + 2, 16'h0000, 16'h0003);
    expect_register(TXI + 0, coefficient(0, 0));

    // new set while every line is out of service
    load_coefficients(1);
    for (int index = 0; index < 24; index++) begin
      expect_register(TXI + index, coefficient(1, index));
      expect_register(TXQ + index, coefficient(1, 24 + index));
    end
    session_start(2);
    session_start(3);
    set_paced(1, 60, 5);
    set_paced(4, 60, 35);
    session_finish(1);
    session_finish(4);
  endtask

  // ==========================================================================
  // Run: transmit timing
  // ==========================================================================

  // The workload's sessions serve, because the model has no timing and the
  // session of each line is the one of the same number.
  task automatic run_tx_timing();
    load_coefficients(0);

    // two lines alone, fast and slow
    session_start(2);
    session_start(3);
    set_paced(2, RATED_LEAST, 5);
    set_paced(3, 97, 48);
    wait_decisions(3, 5);

    // six lines at four paces, four of them entering in mid-traffic
    repace(2, 133);
    repace(3, 133);
    wait_decisions(3, dec_seen[3] + 2);
    for (int line = 0; line < LINES; line++) if (line != 2 && line != 3) session_start(line);
    set_paced(0, 133, 29);
    set_paced(1, 133, 71);
    set_paced(4, 105, 104);
    set_paced(5, 150, 17);

    // four lines leave in turn
    for (int line = 2; line < LINES; line++) session_finish(line);

    // Two lines at the shortest receive interval, where a line holds two
    // symbols behind the one it sends, then one of them at the longest and a
    // step from there to a fast pace.
    repace(0, RATED_LEAST);
    repace(1, RATED_LEAST);
    wait_decisions(1, dec_seen[1] + 6);
    repace(1, RATED_MOST);
    wait_decisions(1, dec_seen[1] + 3);
    repace(1, 97);
    session_finish(0);
    session_finish(1);

    symbol_boundaries();
  endtask

  // Every line alternates a symbol of half interval 90, whose phase 3 leaves
  // one edge before the next symbol's phase 0, with a shorter one, and every
  // pair ends 271 cycles after the last, in step on all six lines. At each
  // such boundary the engine has two samples of every line to compute. Line
  // 5's short symbol has phase 1 due 28 cycles after phase 0, so its sample
  // must be computed ahead of the ten of lines 0 to 4, whose next phases are
  // 60 cycles away.
  task automatic symbol_boundaries();
    int     judged;
    longint first;
    judged = timing_judged;
    for (int index = 0; index < LINES; index++) session_start(index);
    @(negedge clk);
    first = cycle + 20;
    for (int line = 0; line < LINES - 1; line++) set_pattern(line, first, '{180, 151, 120, 91, 0, 0, 0, 0}, 4);
    set_pattern(LINES - 1, first, '{180, 215, 56, 91, 0, 0, 0, 0}, 4);
    for (int line = 0; line < LINES; line++) session_finish(line);
    $display("symbol boundaries in step on six lines: %0d symbols judged", timing_judged - judged);
    if (timing_judged - judged < 100) fail("too few symbols judged at the symbol boundaries");
  endtask

  // ==========================================================================
  // Run: back-pressure
  // ==========================================================================

  task automatic run_backpressure();
    int episode;
    int capacity;
    int kept [LINES];
    int dropped;
    episode  = word(8);
    capacity = word(9);
    load_coefficients(0);
    for (int index = 0; index < LINES; index++) session_start(index);
    @(negedge clk);
    ready_mode = 2;
    for (int line = 0; line < LINES; line++) rx_limit[line] = 2 * episode - 1;
    for (int line = 0; line < LINES; line++) set_saturated(line, 2);

    // quiet at the episode's first pass, then two passes a line with dec_ready low
    for (int line = 0; line < LINES; line++) wait_decisions(line, episode);
    wait_cycles(200);
    @(negedge clk);
    ready_mode = 0;
    wait_cycles(4);
    @(negedge clk);
    ready_mode  = 1;
    lossy       = 1;
    lossy_count = 0;
    wait_cycles(2);
    for (int line = 0; line < LINES; line++) rx_limit[line] = 2 * (episode + 2) - 1;
    wait_cycles(400);
    for (int line = 0; line < LINES; line++)
      if (rx_sent[line] != 2 * (episode + 2)) fail($sformatf("line %0d sent %0d samples in the episode", line, rx_sent[line]));
    wait_cycles(600);
    @(negedge clk);
    ready_mode = 0;
    wait_cycles(60);

    // kept decisions are the oldest, in order, with drops flagged
    @(negedge clk);
    lossy = 0;
    if (lossy_count != capacity)
      fail($sformatf("%0d decisions kept through the stall, expected the FIFO's %0d", lossy_count, capacity));
    for (int line = 0; line < LINES; line++) kept[line] = 0;
    for (int index = 0; index < lossy_count && index < 64; index++) begin
      int line;
      line = int'(lossy_line[index]);
      if (line >= LINES || active[line] == 0) begin
        fail($sformatf("kept decision from line %0d", line));
      end else begin
        if (lossy_data[index] !== vec[dec_base[line] + episode + kept[line]][5:0])
          fail($sformatf("line %0d pass %0d: kept decision %02h, model %02h", line, episode + kept[line],
                         lossy_data[index], vec[dec_base[line] + episode + kept[line]][5:0]));
        decisions_checked++;
        kept[line]++;
      end
    end
    dropped = 0;
    for (int line = 0; line < LINES; line++) begin
      if (kept[line] > 2) fail($sformatf("line %0d: %0d decisions kept from two passes", line, kept[line]));
      if (kept[line] < 2) extra_flags[line] = FLAG_DEC_OVERFLOW;
      dropped += 2 - kept[line];
      $display("line %0d: %0d of 2 decisions kept through the stall", line, kept[line]);
      dec_seen[line] = episode + 2;
    end
    if (dropped != 2 * LINES - capacity) fail($sformatf("%0d decisions dropped", dropped));
    for (int line = 0; line < LINES; line++) begin
      logic [15:0] value;
      ring_read(STAT + line, value);
      if ((value & FLAG_DEC_OVERFLOW) !== extra_flags[line])
        fail($sformatf("STAT(%0d) reads %04h after %0d decisions were dropped", line, value, 2 - kept[line]));
    end

    @(negedge clk);
    ready_mode = 2;
    for (int line = 0; line < LINES; line++) rx_limit[line] = 1 << 30;
    for (int line = 0; line < LINES; line++) session_finish(line);
  endtask

  // ==========================================================================
  // Run: one line
  // ==========================================================================

  task automatic run_one_line();
    int fast_from;
    int fast_to;
    int first;
    int count;
    longint shortest;
    longint longest;
    fast_from = word(8);
    fast_to   = word(9);

    // memory tests ahead of the traffic
    set_fault(0, FAULT_STUCK_AT_0, 8'h5A, 15);
    memory_test(16'h0100, 16'h0100, -1, 1'b1);
    set_fault(2, FAULT_NO_RISE, 8'h07, 22);
    memory_test(16'h0400, 16'h0400, 1);

    load_coefficients(0);
    session_start(0);

    // a start refused while line 0 is in service keeps the last result
    ring_write(MBIST, MBIST_START, STATUS_REFUSED);
    expect_register(MBIST, MBIST_DONE | 16'h0400);
    expect_register(STAT + 0, 16'h0001);

    set_paced(0, 133, 5);
    wait_decisions(0, fast_from - 1);
    set_saturated(0, 1);

    // pass period with the interlock binding
    wait_decisions(0, fast_from + 4);
    first = decision_total;
    wait_decisions(0, fast_to - 2);
    count = decision_total - first;
    shortest = 1 << 30;
    longest  = 0;
    for (int index = first + 1; index < first + count; index++) begin
      longint interval;
      interval = decision_time[index] - decision_time[index - 1];
      if (interval < shortest) shortest = interval;
      if (interval > longest) longest = interval;
    end
    $display("one line alone: %0d passes, %0d to %0d cycles apart (W = %0d, LANES = %0d)", count, shortest,
             longest, slots, lanes);
    $display("FIGURE one_line_pass_cycles %0d", longest);
    if (count < 10) fail("too few passes measured in the fast phase");
    if (shortest != slots + lanes + 10 || longest != slots + lanes + 10)
      fail($sformatf("passes of one line %0d to %0d cycles apart, expected W + LANES + 10 = %0d", shortest, longest,
                     slots + lanes + 10));
    set_paced(0, 133, 5);
    session_finish(0);

    // disabled in mid-traffic: its outputs stop after a prefix, and the
    // samples that follow are ignored
    session_start(1);
    set_saturated(0, 3);
    wait_decisions(0, word(10));
    ring_write(CTRL + 0, 16'h0000);
    poll_register(STAT + 0, 16'h0000, 16'h0003);
    wait_cycles(300);
    $display("line 0 left service after %0d of %0d passes", dec_seen[0], passes[0]);
    @(negedge clk);
    drop_session(0);
    junk[0] = 1;
    wait_cycles(60);
    @(negedge clk);
    junk[0] = 0;
    ring_write(STAT + 0, FLAGS);
    wait_cycles(100);
    for (int line = 0; line < LINES; line++) expect_register(STAT + line, 16'h0000);
    session_start(2);
    set_paced(0, 60, 5);
    session_finish(0);

    held_three(word(11));
    grant_instant_trials();

    // CTRL and EXP written around a grant, from vectors of their own
    load_vectors("grant_edge");
    run_grant_edge();
  endtask

  // Line 2 alone. Symbol 4k has half interval 49, and the next three pairs
  // end 152, 198 and 243 cycles after its pair, so that their passes run
  // back to back and take three symbols before the line has computed phase 3
  // of symbol 4k. The three carry no symbol, so the framer need not wait for
  // decisions. Holding three symbols, the line sends phase 2 of symbol 4k at
  // once, well ahead of its paced cycle, and the third held symbol reaches
  // the window and the transmit samples of the next six symbols.
  task automatic held_three(input int index);
    int early;
    int rounds;
    session_start(index);
    @(negedge clk);
    set_pattern(2, cycle + 20, '{98, 142, 10, 36, 10, 35, 10, 800}, 8);
    session_finish(2);
    early  = 0;
    rounds = passes[2] / 4;
    for (int round = 0; round < rounds; round++) begin
      int     symbol;
      longint paced;
      symbol = 4 * round;
      paced  = taken_at(2, 2 * symbol + 1) + TX_DELAY
               + 2 * ((rx_time[2][2 * symbol + 1] - rx_time[2][2 * symbol]) / 2);
      if (tx_time[2][4 * symbol + 2] < paced - 20) early++;
    end
    $display("line 2 sent phase 2 ahead of its cycle in %0d of %0d rounds with three symbols taken", early, rounds);
    if (early != rounds) fail("line 2 did not send at once on holding three symbols, so its third held symbol went unused");
  endtask

  // Line 3 makes a pass alone, line 5 asks early in it, and line 4, next in
  // turn after line 3, sends its second sample `offset` cycles after line 3.
  // The next pass is granted one cycle before its first slot, from the lines
  // that ask two cycles before that slot. A line asks GRANT_DELAY - 1 cycles
  // after its second sample, and the pass of a line alone starts
  // GRANT_DELAY + 1 cycles after it, so line 4 must go first exactly when
  // `offset` is at most W.
  task automatic grant_instant_trials();
    int first_sample [LINES];
    int first;
    int waited;
    int ahead;
    bit fourth_first;
    ahead = 0;

    // lines 3 to 5 in service without sessions
    @(negedge clk);
    for (int line = 3; line < LINES; line++) begin
      raw[line]       = 1;
      manual_rx[line] = 1;
    end
    for (int line = 3; line < LINES; line++) begin
      ring_write(CTRL + line, 16'h0001);
      wait_in_service(line);
    end

    for (int offset = slots - 3; offset <= slots + 1; offset++) begin
      first_sample[3] = 0;
      first_sample[4] = offset;
      first_sample[5] = 6;
      first = decision_total;
      for (int step = 0; step <= offset + 2; step++) begin
        @(posedge clk);
        for (int line = 3; line < LINES; line++) begin
          rx_valid_next[line]  = step == first_sample[line] || step == first_sample[line] + 1;
          rx_sample_next[line] = 14'(97 * step + 1000 * line);
        end
      end
      waited = 0;
      while (decision_total < first + 3 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(60);
      if (decision_total != first + 3) begin
        fail($sformatf("%0d decisions from three passes with line 4 %0d cycles behind line 3", decision_total - first,
                       offset));
        continue;
      end
      fourth_first = decision_from[first + 1] == 4;
      if (fourth_first) ahead++;
      if (decision_from[first] != 3 || decision_from[first + 1] == decision_from[first + 2]
          || decision_from[first + 1] < 4 || decision_from[first + 2] < 4)
        fail($sformatf("decisions from lines %0d, %0d, %0d where lines 3, 4 and 5 made one pass each",
                       decision_from[first], decision_from[first + 1], decision_from[first + 2]));
      else if (fourth_first != (offset <= slots))
        fail($sformatf("line 4 %0d cycles behind line 3 was granted %0s line 5 (W = %0d)", offset,
                       fourth_first ? "before" : "after", slots));
    end
    $display("grant instant: line 4 went ahead of line 5 in %0d of 5 trials, at %0d to %0d cycles behind line 3",
             ahead, slots - 3, slots + 1);

    // out of service, flags cleared
    for (int line = 3; line < LINES; line++) begin
      ring_write(CTRL + line, 16'h0000);
      poll_register(STAT + line, 16'h0000, 16'h0003);
      ring_write(STAT + line, FLAGS);
      expect_register(STAT + line, 16'h0000);
    end
    @(negedge clk);
    for (int line = 3; line < LINES; line++) begin
      raw[line]       = 0;
      manual_rx[line] = 0;
    end
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_script();
    for (int row = 0; row < script_count; row++) begin
      int base;
      logic [7:0] head;
      logic [7:0] address;
      logic [15:0] data;
      logic [7:0] status;
      int length;
      int expect_word;
      bit got;
      int tries;
      logic [7:0] out_head;
      logic [7:0] out_address;
      logic [15:0] out_data;
      logic [7:0] out_status;
      logic [15:0] mask;
      base        = script_table + 8 * row;
      head        = vec[base][7:0];
      address     = vec[base + 1][7:0];
      data        = vec[base + 2];
      status      = vec[base + 3][7:0];
      length      = int'(vec[base + 3][15:8]);
      expect_word = word(base + 4);
      mask        = vec[base + 7];
      tries       = (expect_word & 16'h4000) != 0 ? 100 : 1;
      for (int attempt = 0; attempt < tries; attempt++) begin
        bit match;
        ring_acquire();
        ring_frame(head, address, data, status, length, got, out_head, out_address, out_data, out_status);
        ring_release();
        frames_checked++;
        if ((expect_word & 16'h8000) != 0) begin
          repeat (40) @(posedge ring_clk);
          if (got) fail($sformatf("script row %0d: frame of %0d bytes answered", row, length));
          break;
        end
        if ((expect_word & 16'h2000) != 0) begin
          match = got && out_status == STATUS_DONE && out_data[15:4] == 12'h000 && int'(out_data[3:0]) == lanes;
        end else begin
          match = got && out_head == 8'(expect_word) && out_status == vec[base + 5][7:0]
                  && out_address == address && (out_data & mask) == (vec[base + 6] & mask);
        end
        if (match) break;
        if (attempt == tries - 1)
          fail($sformatf("script row %0d: frame %02h %02h %04h %02h (%0d bytes) answered %0d: %02h %02h %04h %02h, expected %02h %02h %04h %02h (mask %04h)",
                         row, head, address, data, status, length, got, out_head, out_address, out_data,
                         out_status, vec[base + 4][7:0], address, vec[base + 6], vec[base + 5][7:0], mask));
      end
    end
  endtask

  task automatic run_registers();
    logic [15:0] value;
    logic [7:0] first [16];
    logic [7:0] second [16];
    int answered;
    bit got;
    run_script();

    // address decoder fault, then coupling between neighbouring cells, which
    // the alternating background alone finds
    set_fault(3, FAULT_ADDRESS_ALIAS, 8'h31, 0, 8'h9E);
    memory_test(16'h0800, 16'h0800, -1);
    set_fault(4, FAULT_COUPLING_RISE, 8'hE4, 9, 0, 1'b1);
    memory_test(16'h1000, 16'h0000, 1);

    // a frame that arrives while the node holds one is discarded
    for (int index = 0; index < 16; index++) begin
      first[index]  = 8'h00;
      second[index] = 8'h00;
    end
    first[0]  = OP_READ;
    first[1]  = 8'(INFO);
    second[0] = OP_WRITE;
    second[1] = 8'(CTRL + 2);
    second[3] = 8'h01;
    ring_acquire();
    answered = answers;
    ring_send(first, 5);
    ring_send(second, 5);
    ring_wait_answer(answered, 100, got);
    repeat (60) @(posedge ring_clk);
    frames_checked++;
    if (answers != answered + 1 || answer_bytes[1] !== 8'(INFO) || answer_bytes[4] !== STATUS_DONE)
      fail($sformatf("%0d answers to two frames back to back, the last for %02h with status %02h", answers - answered,
                     answer_bytes[1], answer_bytes[4]));
    ring_release();
    expect_register(CTRL + 2, 16'h0000);
    expect_register(STAT + 2, 16'h0000);

    // symbol drop flags and write-1-to-clear
    queue_symbol(3, 6'h07);
    queue_symbol(6, 6'h08);
    queue_symbol(7, 6'h09);
    wait_cycles(40);
    expect_flags_only(3, FLAG_SYM_DROP);
    ring_write(STAT + 3, 16'h0000);
    expect_register(STAT + 3, FLAG_SYM_DROP);
    ring_write(STAT + 3, FLAG_DEC_OVERFLOW | FLAG_TX_UNDERRUN | FLAG_RX_OVERRUN | 16'h00FF);
    expect_register(STAT + 3, FLAG_SYM_DROP);
    ring_write(STAT + 3, FLAG_SYM_DROP);
    expect_register(STAT + 3, 16'h0000);

    // samples offered while out of service are ignored
    load_coefficients(0);
    @(negedge clk);
    junk[1] = 1;
    wait_cycles(50);
    @(negedge clk);
    junk[1] = 0;
    session_start(0);
    set_paced(1, 60, 5);
    wait_session_outputs(1);
    expect_register(STAT + 1, 16'h0001 | FLAG_TX_UNDERRUN | FLAG_SYM_DROP);
    ring_write(STAT + 1, FLAG_TX_UNDERRUN);
    expect_register(STAT + 1, 16'h0001 | FLAG_SYM_DROP);
    ring_write(STAT + 1, FLAG_SYM_DROP);
    expect_register(STAT + 1, 16'h0001);
    ring_write(CTRL + 1, 16'h0000);
    poll_register(STAT + 1, 16'h0000, 16'h0003);
    @(negedge clk);
    drop_session(1);

    // receive overrun on a line with no session
    @(negedge clk);
    raw[0]       = 1;
    manual_rx[0] = 1;
    ring_write(CTRL + 0, 16'h0001);
    poll_register(STAT + 0, 16'h0001, 16'h0003);
    for (int count = 0; count < 2; count++) begin
      @(posedge clk);
      rx_valid_next[0]  = 1'b1;
      rx_sample_next[0] = 14'(100 * count);
    end
    @(posedge clk);
    rx_valid_next[0] = 1'b0;
    wait_cycles(12);
    for (int count = 0; count < 6; count++) begin
      @(posedge clk);
      rx_valid_next[0]  = 1'b1;
      rx_sample_next[0] = 14'(1000 + count);
    end
    @(posedge clk);
    rx_valid_next[0] = 1'b0;
    wait_cycles(300);
    ring_read(STAT + 0, value);
    if ((value & FLAG_RX_OVERRUN) == 0) fail($sformatf("STAT(0) reads %04h after eight samples in a burst", value));
    if (raw_count[0] < 1) fail("no decision from the overrun line");
    ring_write(CTRL + 0, 16'h0000);
    poll_register(STAT + 0, 16'h0000, 16'h0003);
    ring_write(STAT + 0, FLAGS);
    expect_register(STAT + 0, 16'h0000);
    @(negedge clk);
    raw[0]       = 0;
    manual_rx[0] = 0;

    // transmit coefficients, from vectors of their own
    load_vectors("txcoef");
    run_txcoef();
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  // Six lines get every receive sample in the same cycle. Six passes take
  // longer than a sample period, so the lines granted last start their pass
  // after their next sample has arrived. A pass counts as such when its
  // decision leaves more than W + LANES + 12 cycles after that sample, since
  // a pass decides within W + LANES + 10 cycles of its grant.
  task automatic review_aligned(input int count, input int sample_period);
    int aligned;
    int late;
    @(negedge clk);
    for (int line = 0; line < LINES; line++) begin
      period[line]    = sample_period;
      next_time[line] = cycle + 20;
      mode[line]      = MODE_PACED;
    end
    note_rated(sample_period);
    wait_decisions(0, count);
    aligned = 0;
    for (int index = 0; index < 2 * count; index++) begin
      bit same;
      same = 1'b1;
      for (int line = 1; line < LINES; line++) if (rx_time[line][index] != rx_time[0][index]) same = 1'b0;
      if (same) aligned++;
    end
    late = 0;
    for (int line = 0; line < LINES; line++)
      for (int pass = 0; pass < count - 1 && pass < dec_seen[line]; pass++)
        if (decided_at[line][pass] - rx_time[line][2 * pass + 2] > slots + lanes + 12) late++;
    $display("%0d of %0d samples reached all six lines in one cycle; %0d passes started after the next sample",
             aligned, 2 * count, late);
    if (aligned != 2 * count) fail("the receive samples of the six lines were not aligned");
    if (late < count / 2) fail($sformatf("only %0d passes started after the next receive sample", late));
  endtask

  // Line 0 has just decided pass `pass` - 1. The framer holds dec_ready low
  // while line 0 makes two more passes, the second without a symbol, then
  // takes the decisions and sends two line 0 symbols back to back, then one
  // each for lines 6 and 7, and only then the other lines' next symbols.
  task automatic review_stalled_line(input int pass, input logic [5:0] first, input logic [5:0] second);
    @(negedge clk);
    ready_mode = 1;
    while (rx_sent[0] < 2 * (pass + 2)) @(posedge clk);
    wait_cycles(300);
    @(negedge clk);
    burst_mode = 1;
    next_burst = cycle + 1_000_000;
    ready_mode = 0;
    wait_decisions(0, pass + 2);
    @(negedge clk);
    burst_mode = 0;
    queue_symbol(0, first);
    queue_symbol(0, second);
    queue_symbol(6, 6'h2C);
    queue_symbol(7, 6'h13);
    release_burst();

    // the second symbol ahead is dropped with the flag
    extra_flags[0] = FLAG_SYM_DROP;
    session_finish(0);

    // and one for line 0 out of service
    queue_symbol(0, first);
    wait_cycles(40);
    expect_register(STAT + 0, FLAG_SYM_DROP);
    ring_write(STAT + 0, FLAGS);
  endtask

  // Line 2 is disabled and enabled again by two writes as close as the ring
  // allows. The disable is aimed `offset` cycles into the pass that follows
  // the line's next decision; its symbol is the last one sent.
  task automatic review_restart(input int index, input int offset, input int sample_period,
                                output bit in_flight);
    int         line;
    int         answered;
    int         cut;
    bit         got;
    longint     previous;
    longint     status_at;
    logic [7:0] bytes [16];
    line = header(index, 0);
    wait_decisions(line, dec_seen[line] + 1);
    previous = cycle;
    @(negedge clk);
    passes[line] = sym_pushed[line];
    cut = passes[line];
    for (int position = 0; position < 16; position++) bytes[position] = 8'h00;
    bytes[0] = OP_WRITE;
    bytes[1] = 8'(CTRL + line);

    ring_acquire();
    while (cycle < previous + 2 * sample_period - RESTART_LEAD + offset) @(posedge clk);
    answered = answers;
    ring_send(bytes, 5);
    status_at = cycle;
    ring_wait_answer(answered, 200, got);
    if (!got || answer_bytes[4] !== STATUS_DONE) fail("the disable of the restart was not answered done");
    mode[line] = MODE_HOLD;
    bytes[3] = 8'(header(index, 2) | 1);
    answered = answers;
    ring_send(bytes, 5);
    ring_wait_answer(answered, 200, got);
    if (!got || answer_bytes[4] !== STATUS_DONE) fail("the enable of the restart was not answered done");
    ring_release();
    frames_checked += 2;
    transfers += 2;

    if (dec_seen[line] == cut) begin
      longint after;
      after     = decided_at[line][cut - 1] - status_at;
      in_flight = after >= IN_FLIGHT_FROM && after <= IN_FLIGHT_TO;
      $display("restart into session %0d: session %0d ran all %0d passes, the last decided %0d cycles after the disable%0s",
               index, session[line], cut, after, in_flight ? ", which landed in that pass" : "");
    end else begin
      in_flight = 1'b0;
      $display("restart into session %0d: session %0d ran %0d of %0d passes before the disable", index, session[line],
               dec_seen[line], cut);
    end
    wait_in_service(line);
    session_begin(index);
    set_paced(line, sample_period, 10);
  endtask

  // Line 2's samples stop half way through a pass, so no pass of the line
  // runs when the disable lands. The line must still leave service, after
  // which a transmit coefficient write is taken.
  task automatic review_last_disable(input int index, input int stop);
    int line;
    line = header(index, 0);
    @(negedge clk);
    rx_limit[line] = 2 * stop;
    wait_decisions(line, stop);
    while (tx_seen[line] < 4 * stop) @(posedge clk);
    wait_cycles(300);
    ring_write(CTRL + line, 16'h0000);
    poll_register(STAT + line, 16'h0000, 16'h0003);
    expect_register(STAT + line, 16'(header(index, 11)));
    ring_write(STAT + line, FLAGS);
    drop_session(line);
    for (int other = 0; other < LINES; other++) expect_register(STAT + other, 16'h0000);
    ring_write(TXI + 5, 16'h1234);
    expect_register(TXI + 5, 16'h1234);
    ring_write(TXI + 5, coefficient(0, 5));
  endtask

  // Time from `at` to the next rising edge of clk, and the cycle of the
  // count-th edge after `at`. `at` may lie after the last edge seen, or less
  // than a period before it.
  function automatic real clk_phase_at(input realtime at);
    real since;
    since = at - clk_rise;
    since = since - period_ns * $floor(since / period_ns);
    return period_ns - since;
  endfunction

  function automatic longint edge_after(input realtime at, input int count);
    return cycle - 1 + longint'($floor((at - clk_rise) / period_ns)) + count;
  endfunction

  // Line 2 is disabled and enabled again by writes that both land in one
  // pass. The disable frame is sent so that its request toggles phase_ns
  // before a clk edge, and the pass is granted `lead` cycles before the
  // disable lands. A ring reset then cuts the frame, so the enable frame can
  // start at the third ring edge after the release. The reset must fall at
  // least two clk periods after the toggle, or the core may see it first and
  // drop the disable.
  task automatic review_cut_restart(input int index, input real phase_ns, input int lead, input real reset_ns,
                                    input int sample_period, output bit spanned);
    int         line;
    int         cut;
    int         answered;
    bit         got;
    longint     release_cycle;
    longint     disable_edge;
    longint     enable_edge;
    longint     granted;
    longint     ended;
    realtime    toggle_at;
    real        offset;
    bit         found;
    logic [7:0] bytes [16];
    line = header(index, 0);
    wait_decisions(line, dec_seen[line] + 1);

    // first sample of the last pass at once, the second held
    @(negedge clk);
    passes[line] = sym_pushed[line];
    cut = passes[line];
    rx_limit[line] = 2 * cut - 2;
    gap[line]      = 1;
    mode[line]     = MODE_SATURATED;
    for (int position = 0; position < 16; position++) bytes[position] = 8'h00;
    bytes[0] = OP_WRITE;
    bytes[1] = 8'(CTRL + line);

    // ring edge seven edges ahead of the toggle at the wanted phase
    ring_acquire();
    found = 1'b0;
    for (int count = 0; count < 400 && !found; count++) begin
      @(posedge ring_clk);
      #0.1;
      toggle_at = $realtime - 0.1 + 7.0 * RING_PERIOD;
      offset    = clk_phase_at(toggle_at) - phase_ns;
      found     = offset < PHASE_TOLERANCE && offset > -PHASE_TOLERANCE;
    end
    if (!found) fail($sformatf("no ring edge gives a request %0.2f ns before a clk edge", phase_ns));

    // disable, with the second sample timed to its landing
    disable_edge  = edge_after(toggle_at, WRITE_EDGE);
    release_cycle = disable_edge - lead - GRANT_DELAY;
    answered      = answers;
    fork
      begin
        while (cycle < release_cycle) @(negedge clk);
        rx_limit[line] = 1 << 30;
      end
    join_none
    ring_send(bytes, 5);
    @(posedge ring_clk);
    if ($realtime - toggle_at > 0.01 || toggle_at - $realtime > 0.01)
      fail($sformatf("the disable frame ends at %0.1f ns, not at the %0.1f ns aimed at", $realtime, toggle_at));

    // ring reset cutting the disable frame
    #(reset_ns);
    ring_rst_n = 1'b0;
    #(CUT_RELEASE_NS - reset_ns);
    ring_rst_n = 1'b1;
    transfers  = 0;
    @(posedge ring_clk);
    if (answers != answered) fail("the disable frame came back, so the ring reset did not cut it");

    // enable
    bytes[3] = 8'(header(index, 2) | 1);
    ring_send(bytes, 5);
    @(posedge ring_clk);
    #0.1;
    enable_edge = edge_after($realtime - 0.1, WRITE_EDGE);
    ring_wait_answer(answered, 200, got);
    if (!got || answer_bytes[4] !== STATUS_DONE) fail("the enable after the cut disable was not answered done");
    ring_release();
    frames_checked++;
    transfers++;
    @(negedge clk);
    mode[line] = MODE_HOLD;

    // both writes inside the pass
    if (rx_time[line][2 * cut - 1] != release_cycle)
      fail($sformatf("the second sample of pass %0d left at cycle %0d, not %0d", cut - 1, rx_time[line][2 * cut - 1],
                     release_cycle));
    spanned = 1'b0;
    if (dec_seen[line] != cut) begin
      fail($sformatf("session %0d ran %0d of %0d passes, so the pass under the restart never ran", session[line],
                     dec_seen[line], cut));
    end else begin
      granted = decided_at[line][cut - 1] - DECISION_DELAY;
      ended   = decided_at[line][cut - 1] - 1;
      spanned = granted <= disable_edge && enable_edge < ended;
      $display("cut restart into session %0d: request %0.2f ns before a clk edge, disable %0d and enable %0d cycles into a pass of %0d",
               index, phase_ns, disable_edge - granted, enable_edge - granted, ended - granted);
      if (!spanned) fail($sformatf("the writes of the cut restart into session %0d did not land in one pass", index));
    end
    wait_in_service(line);
    session_begin(index);
    set_paced(line, sample_period, 10);
  endtask

  // A session of line 2 alone, then a cut restart into each later session
  // at a clk phase spread over one period. The error counts leave out the
  // transmit timing, which an RTL from before its fix fails everywhere.
  task automatic review_cut_restarts(input int first, input int between, input int sample_period);
    int count;
    int spanned_count;
    int session_errors;
    bit spanned;
    count = word(2) - first - 1;
    $display("cut restarts begin after %0d errors", errors - timing_errors);
    session_start(first);
    set_paced(2, sample_period, 10);
    spanned_count = 0;
    for (int restart = 0; restart < count; restart++) begin
      wait_decisions(2, dec_seen[2] + between);
      if (restart > 0) $display("  %0d errors in session %0d", errors - timing_errors - session_errors, first + restart);
      review_cut_restart(first + 1 + restart, period_ns * (restart + 0.5) / count, restart % 4,
                         17.0 + 3.0 * (restart % 5), sample_period, spanned);
      if (spanned) spanned_count++;
      session_errors = errors - timing_errors;
    end
    session_finish(2);
    $display("  %0d errors in session %0d", errors - timing_errors - session_errors, first + count);
    $display("%0d of %0d cut restarts landed both writes in one pass of line 2", spanned_count, count);
    if (count < 4) fail($sformatf("only %0d cut restarts in the vectors", count));
    $display("cut restarts end after %0d errors", errors - timing_errors);
  endtask

  task automatic run_review();
    int aligned;
    int first;
    int restarts;
    int between;
    int sample_period;
    int landed;
    bit in_flight;
    aligned       = word(8);
    first         = word(9);
    restarts      = word(10);
    between       = word(11);
    sample_period = word(15);
    load_coefficients(0);
    for (int index = 0; index < LINES; index++) session_start(index);

    review_aligned(aligned, sample_period);
    review_stalled_line(aligned, 6'(word(13)), 6'(word(14)));

    landed = 0;
    for (int restart = 0; restart < restarts; restart++) begin
      wait_decisions(2, dec_seen[2] + between);
      review_restart(first + restart, RESTART_OFFSETS[restart % $size(RESTART_OFFSETS)], sample_period, in_flight);
      if (in_flight) landed++;
    end
    $display("%0d of %0d restarts landed while a pass of line 2 ran", landed, restarts);
    if (landed < 2) fail("fewer than two restarts landed while a pass of line 2 ran");
    for (int line = 1; line < LINES; line++) if (line != 2) session_finish(line);
    review_last_disable(first + restarts - 1, word(12));
    review_cut_restarts(first + restarts, between, sample_period);
  endtask

  // ==========================================================================
  // Grant edge, the end of the one-line run
  // ==========================================================================

  // A line alone is granted at edge G, GRANT_AFTER_TAKE edges after the edge
  // that takes its sample 2n+1, and takes CTRL and EXP one edge after G.
  localparam int GRANT_AFTER_TAKE = 2;
  localparam int SEARCH_EDGES     = 200;

  int grant_writes;

  // Pass whose grant a write is aimed at, from the pass it applies from
  function automatic int granted_pass(input int applies, input int offset);
    return offset > 0 ? applies - 1 : applies;
  endfunction

  function automatic string grant_name(input int offset);
    return offset < 0 ? "G-1" : offset == 0 ? "G" : "G+1";
  endfunction

  function automatic string exp_field(input int index);
    case (index)
      0:       return "RX-I";
      1:       return "RX-Q";
      2:       return "EC";
      default: return "DFE";
    endcase
  endfunction

  function automatic string write_name(input int address, input logic [15:0] previous, input logic [15:0] data);
    string text;
    if (address < EXP) begin
      text = $sformatf("CTRL(%0d)", address - CTRL);
      for (int bit_index = 1; bit_index <= 2; bit_index++)
        if (previous[bit_index] != data[bit_index])
          text = {text, $sformatf(" bit %0d %0s", bit_index, data[bit_index] ? "set" : "cleared")};
      return text;
    end
    text = $sformatf("EXP(%0d)", address - EXP);
    for (int index = 0; index < 4; index++)
      if (previous[4 * index +: 4] != data[4 * index +: 4])
        text = {text, $sformatf(" %0s %0d to %0d", exp_field(index), previous[4 * index +: 4], data[4 * index +: 4])};
    return text;
  endfunction

  // Finds the first ring edge from which a frame is performed at `earliest`
  // or later with its end clear of the clk edges, and gives its distance in
  // ring periods and the perform edge.
  task automatic find_clear_frame(input longint earliest, output int ahead, output longint landing);
    @(posedge ring_clk);
    for (ahead = 0; ahead < SEARCH_EDGES; ahead++) begin
      landing = perform_edge(ahead);
      if (landing >= earliest && clear_of_clk($realtime + (FRAME_EDGES + ahead) * RING_PERIOD)) return;
    end
    fail($sformatf("no ring edge in %0d performs a write clear of the clk edges from edge %0d", SEARCH_EDGES,
                   earliest));
  endtask

  // One write performed `offset` edges from the grant of pass `pass`. Sample
  // 2n is held until the frame's perform edge is known, and the pair then
  // goes out one period apart so that the grant falls where the write needs it.
  task automatic grant_write(input int line, input int pass, input int offset, input int address,
                             input logic [15:0] previous, input logic [15:0] data, input int applies,
                             input int next_limit);
    int          ahead;
    longint      landing;
    longint      release_cycle;
    longint      performed;
    longint      granted;
    bit          exact;
    logic [15:0] value;
    logic [7:0]  status;
    int          waited;

    // hold sample 2n, then place the pair
    while (rx_sent[line] < 2 * pass) @(negedge clk);
    find_clear_frame(rx_time[line][2 * pass - 1] + 2 * period[line] + GRANT_AFTER_TAKE + 1 + offset, ahead, landing);
    release_cycle   = landing - offset - GRANT_AFTER_TAKE - 1;
    next_time[line] = release_cycle - period[line];
    rx_limit[line]  = next_limit;

    repeat (ahead) @(posedge ring_clk);
    ring_timed(OP_WRITE, address, data, value, status, performed, exact);
    if (status !== STATUS_DONE || value !== data)
      fail($sformatf("grant edge: write %02h=%04h answered %04h status %02h", address, data, value, status));

    waited = 0;
    while (rx_sent[line] < 2 * pass + 2 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (rx_sent[line] < 2 * pass + 2) begin
      fail($sformatf("grant edge: sample %0d of line %0d was never sent", 2 * pass + 1, line));
      return;
    end
    granted = taken_at(line, 2 * pass + 1) + GRANT_AFTER_TAKE;
    $display("grant edge: %0s performed at %0s (edge %0d, pass %0d granted at %0d), applies from pass %0d",
             write_name(address, previous, data), grant_name(offset), performed, pass, granted, applies);
    grant_writes++;

    if (!exact)
      fail($sformatf("grant edge: the frame of %02h=%04h ended within %0.1f ns of a clk edge", address, data,
                     CLEAR_NS));
    if (performed != landing)
      fail($sformatf("grant edge: write %02h=%04h performed at edge %0d, where %0d was aimed at", address, data,
                     performed, landing));
    if (rx_time[line][2 * pass] != release_cycle - period[line] || rx_time[line][2 * pass + 1] != release_cycle)
      fail($sformatf("grant edge: samples %0d and %0d of line %0d left at cycles %0d and %0d, not %0d and %0d",
                     2 * pass, 2 * pass + 1, line, rx_time[line][2 * pass], rx_time[line][2 * pass + 1],
                     release_cycle - period[line], release_cycle));
    if (performed - granted != offset)
      fail($sformatf("grant edge: write %02h=%04h performed at edge %0d, %0d edges from the grant of pass %0d at %0d, not %0s",
                     address, data, performed, performed - granted, pass, granted, grant_name(offset)));
  endtask

  // One session, whose writes the run times itself instead of the event
  // server. Word 8 + index gives their edge, 0 for G-1 to 2 for G+1.
  task automatic grant_session(input int index, input int sample_period);
    int          line;
    int          offset;
    int          count;
    int          base;
    int          start_errors;
    logic [15:0] written [2];
    line          = header(index, 0);
    offset        = word(8 + index) - 1;
    count         = header(index, 4);
    base          = header(index, 9);
    start_errors  = errors;
    written[0]    = 16'(header(index, 2) | 1);
    written[1]    = 16'(header(index, 3));
    if (count == 0) fail($sformatf("grant edge: session %0d has no writes", index));
    if (offset < -1 || offset > 1) fail($sformatf("grant edge: session %0d has its writes at edge code %0d", index, offset + 1));

    session_start(index);
    event_count[line] = 0;
    rx_limit[line]    = 2 * granted_pass(word(base), offset) - 1;
    set_paced(line, sample_period, 10);

    for (int number = 0; number < count; number++) begin
      int          applies;
      int          address;
      int          pass;
      int          next_limit;
      logic [15:0] data;
      applies = word(base + 3 * number);
      address = word(base + 3 * number + 1);
      data    = vec[base + 3 * number + 2];
      pass    = granted_pass(applies, offset);
      if (pass < 1 || pass >= passes[line]) begin
        fail($sformatf("grant edge: session %0d aims a write at pass %0d of %0d", index, pass, passes[line]));
        break;
      end
      next_limit = number + 1 < count ? 2 * granted_pass(word(base + 3 * number + 3), offset) - 1 : 1 << 30;
      grant_write(line, pass, offset, address, written[address >= EXP], data, applies, next_limit);
      written[address >= EXP] = data;
    end

    session_finish(line);
    $display("grant edge: session %0d with its writes at %0s ends with %0d errors", index, grant_name(offset),
             errors - start_errors);
  endtask

  task automatic run_grant_edge();
    int expected;
    expected     = 0;
    grant_writes = 0;
    if (word(2) > 7) fail($sformatf("grant edge: %0d sessions, where the parameters hold seven", word(2)));
    load_coefficients(0);
    for (int index = 0; index < word(2) && index < 7; index++) begin
      expected += header(index, 4);
      grant_session(index, word(15));
    end
    $display("grant edge: %0d of %0d writes placed", grant_writes, expected);
    if (expected == 0 || grant_writes != expected) fail("grant edge: not every write of the vectors was placed");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    #4_000_000;
    fail("watchdog: the run did not finish in 4 ms");
    finish_bench();
  end

  initial begin : main
    clear_state();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    load_vectors(test == "tx_timing" ? "workload" : test);
    startup();
    $display("run %s, %0d lanes, W = %0d", test, lanes, slots);
    if (run_entered(test)) begin
      run_phase = RUN_GOING;
      wait (run_phase == RUN_ENDED);
    end else begin
      fail($sformatf("unknown run %s", test));
    end
    wait_cycles(200);
    finish_bench();
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each run is a process of its own, so that it is built as a function of
  // its own. A new run is a task above and one line here. The processes of
  // the runs not chosen stay in enter_run.
  task automatic enter_run(input string name);
    run_names.push_back(name);
    wait (run_phase == RUN_GOING);
    if (name != test) wait (1'b0);
  endtask

  function automatic bit run_entered(input string name);
    foreach (run_names[index]) if (run_names[index] == name) return 1'b1;
    return 1'b0;
  endfunction

  task automatic leave_run();
    run_phase = RUN_ENDED;
  endtask

  initial begin enter_run("workload");     run_workload();     leave_run(); end
  initial begin enter_run("throughput");   run_throughput();   leave_run(); end
  initial begin enter_run("core_reset");   run_core_reset();   leave_run(); end
  initial begin enter_run("ring_reset");   run_ring_reset();   leave_run(); end
  initial begin enter_run("adapt");        run_adapt();        leave_run(); end
  initial begin enter_run("feedback");     run_feedback();     leave_run(); end
  initial begin enter_run("symbols");      run_symbols();      leave_run(); end
  initial begin enter_run("tx_timing");    run_tx_timing();    leave_run(); end
  initial begin enter_run("backpressure"); run_backpressure(); leave_run(); end
  initial begin enter_run("one_line");     run_one_line();     leave_run(); end
  initial begin enter_run("registers");    run_registers();    leave_run(); end
  initial begin enter_run("review");       run_review();       leave_run(); end

endmodule
