// ============================================================================
// mbist_power_tb.sv  Memory test window of the routed netlist
// ============================================================================

`timescale 1ns/1ps

module mbist_power_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES = 5;

  localparam logic [7:0] OP_WRITE    = 8'h40;
  localparam logic [7:0] OP_READ     = 8'h80;
  localparam logic [7:0] MBIST       = 8'h19;
  localparam logic [7:0] STATUS_DONE = 8'h01;

  localparam logic [15:0] MBIST_START   = 16'h0001;
  localparam logic [15:0] MBIST_RUNNING = 16'h0001;
  localparam logic [15:0] MBIST_DONE    = 16'h0002;
  localparam logic [15:0] MBIST_FAILS   = 16'(((1 << LANES) - 1) << 8);

  // S is the edge that performs the start, the fifth or sixth clk edge after
  // the ring edge that samples ring_in_frame low. The window opens eight
  // edges after the fifth, past the first access (S + 3) in either case,
  // and closes at its 5,120th edge, before the last access (S + 5,122).
  localparam int TEST_CYCLES    = 5124;
  localparam int START_EDGE     = 5;
  localparam int WINDOW_OPENS   = 8;
  localparam int WINDOW_CLOSES  = 5120;
  localparam int ANSWER_LIMIT   = 100;
  localparam int POLL_LIMIT     = 40;
  localparam int ERROR_LIMIT    = 20;
  localparam real DRIVE_NS      = 1.0;
  localparam real WINDOW_LAG_NS = 1.0;
  localparam real RING_PERIOD   = 40.0;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic       ring_in_frame;

  logic [5:0][13:0] tx_sample;
  logic [5:0]       tx_valid;
  logic             sym_ready;
  logic             dec_valid;
  logic [2:0]       dec_line;
  logic [5:0]       dec_data;
  logic [7:0]       ring_out_data;
  logic             ring_out_frame;
  logic [7:0]       scan_out;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // every line idle, ring driven by the bench
  kadina_cap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_sample     (14'h0000),
    .rx0_valid      (1'b0),
    .tx0_sample     (tx_sample[0]),
    .tx0_valid      (tx_valid[0]),
    .rx1_sample     (14'h0000),
    .rx1_valid      (1'b0),
    .tx1_sample     (tx_sample[1]),
    .tx1_valid      (tx_valid[1]),
    .rx2_sample     (14'h0000),
    .rx2_valid      (1'b0),
    .tx2_sample     (tx_sample[2]),
    .tx2_valid      (tx_valid[2]),
    .rx3_sample     (14'h0000),
    .rx3_valid      (1'b0),
    .tx3_sample     (tx_sample[3]),
    .tx3_valid      (tx_valid[3]),
    .rx4_sample     (14'h0000),
    .rx4_valid      (1'b0),
    .tx4_sample     (tx_sample[4]),
    .tx4_valid      (tx_valid[4]),
    .rx5_sample     (14'h0000),
    .rx5_valid      (1'b0),
    .tx5_sample     (tx_sample[5]),
    .tx5_valid      (tx_valid[5]),
    .sym_valid      (1'b0),
    .sym_ready      (sym_ready),
    .sym_line       (3'd0),
    .sym_data       (6'd0),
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
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // SRAM BIST pins
  // ==========================================================================

  // Names of the flat netlist, so the bench runs on netlists alone
  logic [LANES-1:0] bist_enable;
  logic [LANES-1:0] bist_access;

  assign bist_enable = {dut.\g_lane[4].u_lane.u_sram.u_macro .A_BIST_EN,
                        dut.\g_lane[3].u_lane.u_sram.u_macro .A_BIST_EN,
                        dut.\g_lane[2].u_lane.u_sram.u_macro .A_BIST_EN,
                        dut.\g_lane[1].u_lane.u_sram.u_macro .A_BIST_EN,
                        dut.\g_lane[0].u_lane.u_sram.u_macro .A_BIST_EN};

  assign bist_access = {dut.\g_lane[4].u_lane.u_sram.u_macro .A_BIST_MEN
                          | dut.\g_lane[4].u_lane.u_sram.u_macro .B_BIST_MEN,
                        dut.\g_lane[3].u_lane.u_sram.u_macro .A_BIST_MEN
                          | dut.\g_lane[3].u_lane.u_sram.u_macro .B_BIST_MEN,
                        dut.\g_lane[2].u_lane.u_sram.u_macro .A_BIST_MEN
                          | dut.\g_lane[2].u_lane.u_sram.u_macro .B_BIST_MEN,
                        dut.\g_lane[1].u_lane.u_sram.u_macro .A_BIST_MEN
                          | dut.\g_lane[1].u_lane.u_sram.u_macro .B_BIST_MEN,
                        dut.\g_lane[0].u_lane.u_sram.u_macro .A_BIST_MEN
                          | dut.\g_lane[0].u_lane.u_sram.u_macro .B_BIST_MEN};

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Window watch
  // ==========================================================================

  bit      in_window;
  int      window_cycles;
  int      accesses [LANES];
  int      enabled [LANES];
  realtime enable_rise;
  realtime enable_fall;

  always @(posedge clk) begin
    if (in_window) begin
      window_cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bist_enable[lane] === 1'b1) enabled[lane]++;
        if (bist_access[lane] === 1'b1) accesses[lane]++;
      end
    end
  end

  always @(bist_enable) begin
    if (bist_enable === '1 && enable_rise == 0) enable_rise = $realtime;
    if (bist_enable === '0 && enable_rise != 0 && enable_fall == 0) enable_fall = $realtime;
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  int         answers;
  logic [7:0] answer [5];
  logic [7:0] collect [8];
  int         collect_count;
  realtime    frame_low_at;

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_out_frame === 1'b1) begin
      if (collect_count < 8) collect[collect_count] = ring_out_data;
      collect_count++;
    end else if (collect_count != 0) begin
      if (collect_count != 5) fail($sformatf("ring frame of %0d bytes from the node", collect_count));
      for (int index = 0; index < 5; index++) answer[index] = collect[index];
      answers++;
      collect_count = 0;
    end
  end

  // Returns just after the ring edge that samples ring_in_frame low.
  task automatic send_frame(input logic [7:0] head, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{head, address, data[15:8], data[7:0], 8'h00};
    for (int index = 0; index < 5; index++) begin
      @(posedge ring_clk);
      #(DRIVE_NS);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    @(posedge ring_clk);
    frame_low_at = $realtime;
  endtask

  task automatic wait_answer(input int answered, output bit got);
    got = 1'b0;
    for (int count = 0; count < ANSWER_LIMIT && !got; count++) begin
      @(posedge ring_clk);
      got = answers != answered;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    int answered;
    bit got;
    answered = answers;
    send_frame(OP_READ, address, 16'h0000);
    wait_answer(answered, got);
    data = {answer[2], answer[3]};
    if (!got) begin
      fail($sformatf("no answer to the read of %02h", address));
      data = 16'hxxxx;
    end else if (answer[0] !== OP_READ || answer[1] !== address || answer[4] !== STATUS_DONE) begin
      fail($sformatf("read %02h answered %02h %02h status %02h", address, answer[0], answer[1], answer[4]));
      data = 16'hxxxx;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  real stop_ns;

  initial begin : stop
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("FIGURE stopped_ns %0.3f", $realtime);
      $display("BENCH STOPPED");
      $finish;
    end
  end

  initial begin : watchdog
    #100_000;
    $display("BENCH FAIL: watchdog, the run did not finish in 100 us");
    $finish;
  end

  realtime     start_edge;
  realtime     window_from;
  realtime     window_to;
  logic [15:0] status;
  int          answered;
  int          polls;

  initial begin : main
    errors        = 0;
    answers       = 0;
    collect_count = 0;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;

    // both resets
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // start write
    answered = answers;
    send_frame(OP_WRITE, MBIST, MBIST_START);
    repeat (START_EDGE) @(posedge clk);
    start_edge = $realtime;
    repeat (WINDOW_OPENS) @(posedge clk);
    #(WINDOW_LAG_NS);
    window_from = $realtime;
    $display("FIGURE mbist_from_ns %0.3f", window_from);
    in_window = 1'b1;
    repeat (WINDOW_CLOSES - WINDOW_OPENS) @(posedge clk);
    #(WINDOW_LAG_NS);
    in_window = 1'b0;
    window_to = $realtime;
    $display("FIGURE mbist_to_ns %0.3f", window_to);

    // answer of the start
    if (answers == answered) fail("no answer to the start of the memory test");
    else if (answer[0] !== OP_WRITE || answer[1] !== MBIST || {answer[2], answer[3]} !== MBIST_START
             || answer[4] !== STATUS_DONE)
      fail($sformatf("the start of the memory test was refused: answered %02h %02h %02h%02h status %02h",
                     answer[0], answer[1], answer[2], answer[3], answer[4]));

    // status until done
    status = MBIST_RUNNING;
    polls  = 0;
    while (status !== 16'hxxxx && (status & MBIST_DONE) == 16'h0000 && polls < POLL_LIMIT) begin
      repeat (50) @(posedge ring_clk);
      ring_read(MBIST, status);
      polls++;
    end
    if (status === 16'hxxxx) fail("MBIST could not be read");
    else if ((status & MBIST_DONE) === 16'h0000)
      fail($sformatf("MBIST reads %04h after %0d reads, not done", status, polls));
    else if ((status & MBIST_FAILS) !== 16'h0000)
      fail($sformatf("MBIST reads %04h, fail bits %05b", status, status[8 +: LANES]));
    else if ((status & MBIST_RUNNING) !== 16'h0000)
      fail($sformatf("MBIST reads %04h, done and still running", status));

    // window inside the test
    if (enable_rise == 0) begin
      fail("the SRAMs' BIST enables never rose together");
    end else begin
      if (enable_rise < start_edge || enable_rise > start_edge + 2.5 * period_ns)
        fail($sformatf("BIST enables rose at %0.3f ns, not one or two edges after %0.3f ns", enable_rise,
                       start_edge));
      if (enable_fall == 0 || enable_fall < window_to)
        fail($sformatf("BIST enables fell at %0.3f ns, inside the window", enable_fall));
      else if (enable_fall - enable_rise > (TEST_CYCLES + 1) * period_ns)
        fail($sformatf("BIST enables held for %0.1f ns, longer than the test", enable_fall - enable_rise));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (enabled[lane] != window_cycles)
        fail($sformatf("SRAM %0d in BIST for %0d of %0d window cycles", lane, enabled[lane], window_cycles));
      if (accesses[lane] != window_cycles)
        fail($sformatf("SRAM %0d accessed in %0d of %0d window cycles", lane, accesses[lane], window_cycles));
    end

    $display("FIGURE mbist_start_ns %0.3f", start_edge);
    $display("FIGURE mbist_enable_ns %0.3f", enable_rise);
    $display("FIGURE mbist_enable_to_ns %0.3f", enable_fall);
    $display("FIGURE mbist_window_cycles %0d", window_cycles);
    $display("FIGURE mbist_status %04h", status);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// Port states of each SRAM, bound into every macro
// ============================================================================

// The timer takes the state of a macro's clock energy from the duty of each
// strobe alone, as if the strobes were independent, while the memory test
// drives MEN and REN of port A, and MEN and WEN of port B, from one net.
// The states are therefore counted here, at the falling clock edge, where
// the strobes that the next rising edge samples are settled.
module mbist_power_states (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_WEN,
  input logic B_BIST_REN
);

  real from_ns;
  real to_ns;
  int  counts [4][8];
  int  unknown;

  initial begin
    if (!$value$plusargs("states_from_ns=%f", from_ns)) from_ns = -1.0;
    if (!$value$plusargs("states_to_ns=%f", to_ns)) to_ns = -1.0;
  end

  always @(negedge A_CLK) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      if ($isunknown({A_MEN, A_WEN, A_REN, B_MEN, B_WEN, B_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                      B_BIST_MEN, B_BIST_WEN, B_BIST_REN})) begin
        unknown++;
      end else begin
        counts[0][{A_MEN, A_WEN, A_REN}]++;
        counts[1][{B_MEN, B_WEN, B_REN}]++;
        counts[2][{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
        counts[3][{B_BIST_MEN, B_BIST_WEN, B_BIST_REN}]++;
      end
    end
  end

  // One line a macro: unknown cycles, then for the ports A, B, A_BIST and
  // B_BIST the cycles in each state {MEN, WEN, REN} from 0 to 7
  final begin
    if (to_ns > 0.0) begin
      $write("STATES %m %0d", unknown);
      foreach (counts[port, state]) $write(" %0d", counts[port][state]);
      $write("\n");
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist mbist_power_states u_states (.*);

