// ============================================================================
// bridge_tb.sv  Ring bridge under resets, synchronizers skewed
// ============================================================================

`timescale 1ns/1ps

module bridge_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES = 5;

  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ  = 8'h80;

  localparam logic [7:0] STATUS_DONE      = 8'h01;
  localparam logic [7:0] STATUS_NOT_READY = 8'h05;

  localparam int CTRL = 8'h00;
  localparam int EXP  = 8'h08;
  localparam int STAT = 8'h10;
  localparam int INFO = 8'h18;
  localparam int TXI  = 8'h20;
  localparam int TXQ  = 8'h38;

  localparam logic [15:0] FLAG_SYM_DROP = 16'h0400;

  localparam int  ANSWER_LIMIT = 100;
  localparam int  ERROR_LIMIT  = 30;
  localparam real DRIVE_NS     = 1.0;
  localparam real LONG_RESET   = 150.0;
  localparam real RING_PERIOD  = 40.0;

  // held-request sweep: reset instants over one ring period, clk phases
  // for each, how close a phase must come to its target, and the fewest
  // requests that must be written after the first ring edge in reset
  localparam int  HELD_INSTANTS   = 24;
  localparam int  HELD_PHASES     = 3;
  localparam real PHASE_TOLERANCE = 0.15;
  localparam int  HELD_LATE_LEAST = 24;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic core_rst_n;
  logic node_rst_n;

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

  realtime clk_rise;

  always @(posedge clk) clk_rise = $realtime;

  cap_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  cap_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (node_rst_n)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // Each crossing signal reaches the other unit either directly or through
  // one more flop on the receiving clock. A late signal stands for its
  // synchronizer resolving one cycle after the other signal's.
  bit req_late;
  bit ring_reset_late;
  bit ack_late;
  bit core_reset_late;

  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_address;
  logic [15:0] req_wdata;
  logic        ring_in_reset;
  logic        ack_toggle;
  logic [1:0]  ack_status;
  logic [15:0] ack_rdata;
  logic        core_in_reset;

  logic req_toggle_held;
  logic ring_in_reset_held;
  logic ack_toggle_held;
  logic core_in_reset_held;

  always @(posedge clk) begin
    req_toggle_held    <= req_toggle;
    ring_in_reset_held <= ring_in_reset;
  end

  always @(posedge ring_clk) begin
    ack_toggle_held    <= ack_toggle;
    core_in_reset_held <= core_in_reset;
  end

  logic req_toggle_core;
  logic ring_in_reset_core;
  logic ack_toggle_ring;
  logic core_in_reset_ring;

  // +blind=ring or +blind=core hides that side's reset status from the
  // other, a bridge fault that every trial of one kind must catch.
  string blind;
  initial if (!$value$plusargs("blind=%s", blind)) blind = "";

  assign req_toggle_core    = req_late ? req_toggle_held : req_toggle;
  assign ring_in_reset_core = blind == "ring" ? 1'b0 : ring_reset_late ? ring_in_reset_held : ring_in_reset;
  assign ack_toggle_ring    = ack_late ? ack_toggle_held : ack_toggle;
  assign core_in_reset_ring = blind == "core" ? 1'b0 : core_reset_late ? core_in_reset_held : core_in_reset;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [7:0] ring_in_data;
  logic       ring_in_frame;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

  logic [5:0]   line_enable;
  logic [5:0]   line_cap64;
  logic [5:0]   line_freeze;
  logic [95:0]  line_exponents;
  logic [383:0] tx_coef_i;
  logic [383:0] tx_coef_q;
  logic [5:0]   sym_drop_set;

  cap_ring_node u_node (
    .ring_clk       (ring_clk),
    .rst_n          (node_rst_n),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .ring_in_reset  (ring_in_reset),
    .ack_toggle     (ack_toggle_ring),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .core_in_reset  (core_in_reset_ring)
  );

  cap_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .req_toggle       (req_toggle_core),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .ring_in_reset    (ring_in_reset_core),
    .ack_toggle       (ack_toggle),
    .ack_status       (ack_status),
    .ack_rdata        (ack_rdata),
    .core_in_reset    (core_in_reset),
    .line_enable      (line_enable),
    .line_cap64       (line_cap64),
    .line_freeze      (line_freeze),
    .line_exponents   (line_exponents),
    .tx_coef_i        (tx_coef_i),
    .tx_coef_q        (tx_coef_q),
    .line_in_service  (6'b000000),
    .line_starting    (6'b000000),
    .dec_overflow_set (6'b000000),
    .tx_underrun_set  (6'b000000),
    .sym_drop_set     (sym_drop_set),
    .rx_overrun_set   (6'b000000),
    .mbist_start      (),
    .mbist_running    (1'b0),
    .mbist_done       (1'b0),
    .mbist_fail       ('0)
  );

  logic [881:0] configuration;
  assign configuration = {line_enable, line_cap64, line_freeze, line_exponents, tx_coef_i, tx_coef_q};

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors;
  int    trials;
  string trial_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR at %0.1f ns (%s): %s", $realtime, trial_name, message);
  endfunction

  // ==========================================================================
  // Watch of the core during a ring reset
  // ==========================================================================

  bit           watching;
  bit           watch_failed;
  logic [881:0] kept_configuration;
  logic         kept_ack;

  always @(posedge clk) begin
    if (watching && !watch_failed) begin
      if (configuration !== kept_configuration) begin
        fail("the core configuration changed during the ring reset");
        watch_failed = 1'b1;
      end
      if (ack_toggle !== kept_ack) begin
        fail("the core performed a transfer during the ring reset");
        watch_failed = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Registers in the configuration
  // ==========================================================================

  localparam int SHOWN_REGISTERS = 60;

  // CTRL, EXP, TXI and TXQ, in that order
  function automatic int shown_address(input int index);
    if (index < 6) return CTRL + index;
    if (index < 12) return EXP + index - 6;
    if (index < 36) return TXI + index - 12;
    return TXQ + index - 36;
  endfunction

  function automatic string register_name(input int address);
    if (address >= TXQ) return $sformatf("TXQ(%0d)", address - TXQ);
    if (address >= TXI) return $sformatf("TXI(%0d)", address - TXI);
    if (address >= STAT) return $sformatf("STAT(%0d)", address - STAT);
    if (address >= EXP) return $sformatf("EXP(%0d)", address - EXP);
    return $sformatf("CTRL(%0d)", address - CTRL);
  endfunction

  // Field offsets follow the concatenation that forms `configuration`.
  function automatic logic [15:0] register_in(input logic [881:0] vector, input int address);
    int index;
    if (address >= TXQ) return vector[(address - TXQ) * 16 +: 16];
    if (address >= TXI) return vector[384 + (address - TXI) * 16 +: 16];
    if (address >= EXP) return vector[768 + (address - EXP) * 16 +: 16];
    index = address - CTRL;
    return {13'h0000, vector[864 + index], vector[870 + index], vector[876 + index]};
  endfunction

  function automatic logic [881:0] register_set(input logic [881:0] vector, input int address,
                                                input logic [15:0] value);
    logic [881:0] result;
    int index;
    result = vector;
    if (address >= TXQ) begin
      result[(address - TXQ) * 16 +: 16] = value;
    end else if (address >= TXI) begin
      result[384 + (address - TXI) * 16 +: 16] = value;
    end else if (address >= EXP) begin
      result[768 + (address - EXP) * 16 +: 16] = value;
    end else begin
      index = address - CTRL;
      result[876 + index] = value[0];
      result[870 + index] = value[1];
      result[864 + index] = value[2];
    end
    return result;
  endfunction

  // ==========================================================================
  // Watch of the core while a held request is cut
  // ==========================================================================

  // Every clk edge must show the configuration from before the write or the
  // one with the write done, and never the first again after the second.
  // The watch sees a register one edge after it was written.
  bit           holding;
  bit           hold_failed;
  bit           hold_written;
  realtime      hold_written_at;
  bit           hold_strayed;
  int           hold_address;
  logic [881:0] hold_before;
  logic [881:0] hold_after;

  function automatic void report_hold();
    for (int index = 0; index < SHOWN_REGISTERS; index++) begin
      int          address;
      logic [15:0] value;
      logic [15:0] old_value;
      address   = shown_address(index);
      value     = register_in(configuration, address);
      old_value = register_in(hold_before, address);
      if (address != hold_address) begin
        if (value !== old_value) begin
          hold_strayed = 1'b1;
          fail($sformatf("%s changed from %04h to %04h under the held write to %s", register_name(address),
                         old_value, value, register_name(hold_address)));
        end
      end else if (value !== old_value && value !== register_in(hold_after, address)) begin
        fail($sformatf("%s holds %04h, neither its old %04h nor the written %04h", register_name(address), value,
                       old_value, register_in(hold_after, address)));
      end else if (hold_written && value === old_value) begin
        fail($sformatf("the write to %s was undone", register_name(address)));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (holding && !hold_failed) begin
      if (configuration === hold_after) begin
        if (!hold_written) hold_written_at = $realtime - period_ns;
        hold_written = 1'b1;
      end else if (configuration !== hold_before || hold_written) begin
        hold_failed = 1'b1;
        report_hold();
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  int         answers;
  logic [7:0] answer [5];
  int         answer_length;
  logic [7:0] collect [8];
  int         collect_count;

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_rst_n === 1'b0) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) fail("ring output is not low in ring reset");
      collect_count = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (collect_count < 8) collect[collect_count] = ring_out_data;
      collect_count++;
    end else if (ring_out_frame !== 1'b0) begin
      if (node_rst_n === 1'b1) fail("ring_out_frame is unknown");
    end else if (collect_count != 0) begin
      if (collect_count != 5) fail($sformatf("ring frame of %0d bytes from the node", collect_count));
      for (int index = 0; index < 5; index++) answer[index] = collect[index];
      answer_length = collect_count;
      answers++;
      collect_count = 0;
    end
  end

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
  endtask

  // As send_frame, but the first byte is driven at once.
  task automatic stream_frame(input logic [7:0] head, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{head, address, data[15:8], data[7:0], 8'h00};
    for (int index = 0; index < 5; index++) begin
      if (index != 0) begin
        @(posedge ring_clk);
        #(DRIVE_NS);
      end
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic wait_answer(input int answered, output bit got);
    got = 1'b0;
    for (int count = 0; count < ANSWER_LIMIT; count++) begin
      if (answers != answered) begin
        got = 1'b1;
        break;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(input int address, input logic [15:0] data);
    int answered;
    bit got;
    answered = answers;
    send_frame(OP_WRITE, 8'(address), data);
    wait_answer(answered, got);
    if (!got) begin
      fail($sformatf("no answer to the write of %04h to %02h", data, address));
    end else if (answer[0] !== OP_WRITE || answer[1] !== 8'(address) || {answer[2], answer[3]} !== data
                 || answer[4] !== STATUS_DONE) begin
      fail($sformatf("write %02h=%04h answered %02h %02h %02h%02h status %02h", address, data, answer[0],
                     answer[1], answer[2], answer[3], answer[4]));
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_read(input int address, output logic [15:0] data);
    int answered;
    bit got;
    answered = answers;
    send_frame(OP_READ, 8'(address), 16'h0000);
    wait_answer(answered, got);
    data = {answer[2], answer[3]};
    if (!got) begin
      fail($sformatf("no answer to the read of %02h", address));
      data = 16'hxxxx;
    end else if (answer[0] !== OP_READ || answer[1] !== 8'(address) || answer[4] !== STATUS_DONE) begin
      fail($sformatf("read %02h answered %02h %02h status %02h", address, answer[0], answer[1], answer[4]));
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic expect_register(input int address, input logic [15:0] expected);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("register %02h reads %04h, expected %04h", address, data, expected));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic set_crossings(input bit req, input bit ring_reset, input bit ack, input bit core_reset);
    @(posedge ring_clk);
    #(DRIVE_NS);
    req_late        = req;
    ring_reset_late = ring_reset;
    ack_late        = ack;
    core_reset_late = core_reset;
  endtask

  task automatic pulse_sym_drop(input int line);
    @(posedge clk);
    #(DRIVE_NS);
    sym_drop_set = 6'(1 << line);
    @(posedge clk);
    #(DRIVE_NS);
    sym_drop_set = 6'b000000;
  endtask

  // Leaves the core's acknowledge toggle at the given value with a write
  // to a scratch register, so that every transfer before a reset is a write.
  task automatic set_ack_parity(input logic parity);
    if (ack_toggle !== parity) ring_write(EXP + 4, 16'h0F0F);
    repeat (2) @(posedge ring_clk);
    if (ack_toggle !== parity) fail($sformatf("acknowledge toggle is %b, not %b", ack_toggle, parity));
  endtask

  // Time from `at` to the next rising edge of clk. `at` may lie after the
  // last edge seen, or less than a period before it.
  function automatic real clk_phase_at(input realtime at);
    real since;
    since = at - clk_rise;
    since = since - period_ns * $floor(since / period_ns);
    return period_ns - since;
  endfunction

  // Returns just after the ring edge from which send_frame toggles the
  // request, seven edges on, the given time before a clk edge.
  task automatic wait_clock_phase(input real phase_ns);
    real offset;
    bit  found;
    found = 1'b0;
    for (int count = 0; count < 400 && !found; count++) begin
      @(posedge ring_clk);
      #0.1;
      offset = clk_phase_at($realtime - 0.1 + 7.0 * RING_PERIOD) - phase_ns;
      found  = offset < PHASE_TOLERANCE && offset > -PHASE_TOLERANCE;
    end
    if (!found) fail($sformatf("no ring edge gives a request %0.2f ns before a clk edge", phase_ns));
  endtask

  // ==========================================================================
  // Case 1: ring reset alone
  // ==========================================================================

  // The ring node is idle after an odd number of write transfers, the last
  // one clearing the sym_drop flag of line 2, which is then set again. A
  // write repeated or made up by the ring reset would clear the flag, change
  // the configuration or move the core's acknowledge toggle.
  task automatic ring_reset_trial(input int index, input bit req, input bit ring_reset, input real phase_ns,
                                  input int low_cycles);
    logic [15:0] pattern;
    int answered;
    trial_name = $sformatf("ring reset %0d, request %0s, reset status %0s, %0.1f ns, %0d cycles", index,
                           req ? "late" : "early", ring_reset ? "late" : "early", phase_ns, low_cycles);
    trials++;
    set_crossings(req, ring_reset, 1'b0, 1'b0);
    pattern = 16'(16'h3C5A + 16'h0101 * index);

    ring_write(CTRL + 0, 16'h0005);
    ring_write(EXP + 1, pattern);
    if (req_toggle === 1'b1) ring_write(EXP + 4, ~pattern);
    ring_write(STAT + 2, FLAG_SYM_DROP);
    pulse_sym_drop(2);
    if (req_toggle !== 1'b1) fail("request toggle is not 1 before the ring reset");

    @(negedge clk);
    kept_configuration = configuration;
    kept_ack           = ack_toggle;
    watch_failed       = 1'b0;
    watching           = 1'b1;
    answered           = answers;

    @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(posedge ring_clk);
    #(phase_ns + 3.0);
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    watching = 1'b0;
    if (answers != answered) fail("the node sent a frame that nobody asked for");

    expect_register(STAT + 2, FLAG_SYM_DROP);
    expect_register(CTRL + 0, 16'h0005);
    expect_register(EXP + 1, pattern);
    ring_write(EXP + 5, ~pattern);
    expect_register(EXP + 5, ~pattern);
    ring_write(STAT + 2, FLAG_SYM_DROP);
    expect_register(STAT + 2, 16'h0000);
  endtask

  // ==========================================================================
  // Cases 1 and 2: core reset while the node waits
  // ==========================================================================

  // The node has sent the request of a write and waits for the acknowledge.
  // rst_n falls within one clk period of the request, before the core can
  // take it, and stays low for the given time. The frame must come back
  // unchanged with status 0x05, and the next write must be done.
  task automatic core_reset_trial(input int index, input bit parity, input real offset_ns, input real low_ns,
                                  input bit ack, input bit core_reset);
    logic [15:0] pattern;
    logic        toggle_before;
    int answered;
    bit got;
    trial_name = $sformatf("core reset %0d, toggle %0b, %0.1f ns after the request, low %0.1f ns, acknowledge %0s, reset status %0s",
                           index, parity, offset_ns, low_ns, ack ? "late" : "early", core_reset ? "late" : "early");
    trials++;
    set_crossings(ack, core_reset, ack, core_reset);
    pattern = 16'(16'h1357 + 16'h0203 * index);
    set_ack_parity(parity);

    // a little skew between the clocks from one trial to the next
    #(0.37 * (index % 11));
    toggle_before = req_toggle;
    answered = answers;
    fork
      send_frame(OP_WRITE, 8'(EXP + 2), pattern);
    join_none
    for (int count = 0; count < 12 && req_toggle === toggle_before; count++) begin
      @(posedge ring_clk);
      #0.1;
    end
    if (req_toggle === toggle_before) fail("the node sent no request for the write");
    #(offset_ns);
    if (ack_toggle !== parity) fail("the core took the request before the reset, so the case was not reached");
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    wait fork;

    wait_answer(answered, got);
    if (!got) begin
      fail("the write cut by the core reset was never answered");
    end else if (answer[4] === STATUS_DONE) begin
      fail("the write cut by the core reset was answered done");
    end else if (answer[0] !== OP_WRITE || answer[1] !== 8'(EXP + 2) || {answer[2], answer[3]} !== pattern
                 || answer[4] !== STATUS_NOT_READY) begin
      fail($sformatf("the write cut by the core reset answered %02h %02h %02h%02h status %02h, expected status %02h",
                     answer[0], answer[1], answer[2], answer[3], answer[4], STATUS_NOT_READY));
    end
    repeat (4) @(posedge ring_clk);
    if (answers != answered + 1) fail($sformatf("%0d frames came back for one", answers - answered));

    ring_write(EXP + 2, ~pattern);
    expect_register(EXP + 2, ~pattern);
  endtask

  // ==========================================================================
  // Case 3: ring bytes during a ring reset
  // ==========================================================================

  int held_trials;
  int held_written;
  int held_dropped;
  int held_late;
  int held_strayed;

  // The node sends the request of a write, and ring_rst_n falls reset_ns
  // after the toggle, while the bytes of another frame arrive from the next
  // ring edge on. The request reaches the core a cycle late, so the core can
  // write its registers after that edge. The high data byte of the write is
  // the address of another register, which a node that shifted bytes in
  // reset would present as the request's address after one byte. Kind 3
  // aims it at a STAT register, whose sym_drop flag must stay set.
  task automatic held_request_trial(input int index, input real reset_ns, input real phase_ns, input bit ring_reset);
    int          kind;
    int          line;
    int          other_line;
    int          address;
    int          shifted;
    int          unrelated;
    int          answered;
    logic [7:0]  low_byte;
    logic [15:0] data;
    logic [15:0] flags;
    logic        toggle_before;
    realtime     toggle_at;
    real         phase;

    kind       = index % 4;
    line       = index % 6;
    other_line = (line + 1 + (index / 6) % 5) % 6;
    low_byte   = 8'(8'h35 + 7 * index);
    case (kind)
      0: begin
        address = EXP + line;
        shifted = CTRL + other_line;
      end
      1: begin
        address     = CTRL + line;
        shifted     = EXP + other_line;
        low_byte[0] = 1'b0;
      end
      2: begin
        address = TXI + index % 24;
        shifted = TXQ + (5 * index) % 24;
      end
      default: begin
        address     = EXP + line;
        shifted     = STAT + other_line;
        low_byte[2] = 1'b1;
      end
    endcase
    data      = {8'(shifted), low_byte};
    unrelated = kind == 2 ? EXP + line : TXI + 23 - index % 24;
    trial_name = $sformatf("held request %0d, %s=%04h, reset %0.2f ns after the toggle, clk %0.2f ns after it, reset status %0s",
                           index, register_name(address), data, reset_ns, phase_ns, ring_reset ? "late" : "early");
    held_trials++;
    set_crossings(1'b1, ring_reset, 1'b0, 1'b0);

    // old values that the write and a shifted one would both change; no
    // CTRL value enables a line, so the coefficients stay writable
    if (kind == 0) ring_write(shifted, 16'h0006);
    if (kind == 1 || kind == 2) ring_write(shifted, ~{low_byte, 8'h00});
    if (kind == 3) pulse_sym_drop(other_line);
    ring_write(address, kind == 1 ? {13'h0000, data[2:0] ^ 3'b100} : ~data);

    wait_clock_phase(phase_ns);
    hold_before   = configuration;
    hold_after    = register_set(configuration, address, data);
    hold_address  = address;
    hold_written  = 1'b0;
    hold_strayed  = 1'b0;
    hold_failed   = 1'b0;
    holding       = 1'b1;
    answered      = answers;
    toggle_before = req_toggle;

    send_frame(OP_WRITE, 8'(address), data);
    @(posedge ring_clk);
    toggle_at = $realtime;
    #0.1;
    phase = clk_phase_at(toggle_at);
    if (req_toggle === toggle_before) fail("the node sent no request for the write");
    if (phase > phase_ns + PHASE_TOLERANCE || phase < phase_ns - PHASE_TOLERANCE)
      fail($sformatf("the request toggled %0.2f ns before a clk edge", phase));

    fork
      begin
        #(toggle_at + DRIVE_NS - $realtime);
        stream_frame(OP_WRITE, 8'(unrelated), 16'(16'hA5C3 ^ index));
      end
      begin
        #(toggle_at + reset_ns - $realtime);
        ring_rst_n = 1'b0;
      end
    join

    // released once the other frame has ended
    @(posedge ring_clk);
    #(reset_ns);
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    holding = 1'b0;

    if (answers != answered) fail("a frame came back from the ring reset");
    if (kind == 3) begin
      ring_read(shifted, flags);
      if (flags !== FLAG_SYM_DROP) begin
        hold_strayed = 1'b1;
        fail($sformatf("%s reads %04h after the held write to %s, so its sym_drop flag was cleared",
                       register_name(shifted), flags, register_name(address)));
      end
    end
    if (configuration === hold_after) held_written++;
    else if (configuration === hold_before) held_dropped++;
    if (hold_written && hold_written_at > toggle_at + RING_PERIOD) held_late++;
    if (hold_strayed) held_strayed++;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    #3_000_000;
    fail("watchdog: the run did not finish in 3 ms");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    int index;
    int ring_trials;
    int long_trials;
    logic [15:0] value;

    errors          = 0;
    trials          = 0;
    trial_name      = "start";
    answers         = 0;
    answer_length   = 0;
    collect_count   = 0;
    watching        = 1'b0;
    watch_failed    = 1'b0;
    holding         = 1'b0;
    held_trials     = 0;
    held_written    = 0;
    held_dropped    = 0;
    held_late       = 0;
    held_strayed    = 0;
    req_late        = 1'b0;
    ring_reset_late = 1'b0;
    ack_late        = 1'b0;
    core_reset_late = 1'b0;
    sym_drop_set    = 6'b000000;
    ring_in_data    = 8'h00;
    ring_in_frame   = 1'b0;
    rst_n           = 1'b1;
    ring_rst_n      = 1'b1;
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    #11.0;
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_read(INFO, value);
    if (value !== 16'(LANES)) fail($sformatf("INFO reads %04h", value));

    // ring reset alone after an odd number of writes, held for under one
    // to three ring_clk cycles
    index = 0;
    for (int order = 0; order < 4; order++) begin
      for (int phase = 0; phase < 5; phase++) begin
        ring_reset_trial(index, order[0], order[1], 0.5 + 1.5 * phase, index % 4);
        index++;
      end
    end
    ring_trials = trials;

    // a core reset of 100 ns or more while the node waits
    index = 0;
    for (int order = 0; order < 4; order++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 0; offset < 4; offset++) begin
          core_reset_trial(index, parity[0], 0.5 + 2.0 * offset, LONG_RESET, order[0], order[1]);
          index++;
        end
      end
    end
    long_trials = trials - ring_trials;

    // core resets of one to four clk cycles while the node waits
    for (int order = 0; order < 4; order++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int cycles = 1; cycles <= 4; cycles++) begin
          for (int offset = 0; offset < 4; offset++) begin
            core_reset_trial(index, parity[0], 0.5 + 2.0 * offset, cycles * period_ns, order[0], order[1]);
            index++;
          end
        end
      end
    end

    // held requests under ring bytes in reset, every line disabled first
    trial_name = "held request set-up";
    for (int line = 0; line < 6; line++) ring_write(CTRL + line, 16'h0006);
    index = 0;
    for (int instant = 0; instant < HELD_INSTANTS; instant++) begin
      for (int step = 0; step < HELD_PHASES; step++) begin
        real reset_ns;
        real phase_ns;
        reset_ns = RING_PERIOD * (instant + 0.5) / HELD_INSTANTS;
        phase_ns = period_ns * (step + (instant + 0.5) / HELD_INSTANTS) / HELD_PHASES;
        held_request_trial(index, reset_ns, phase_ns, index[0]);
        index++;
      end
    end

    trial_name = "end";
    $display("%0d ring resets, %0d long and %0d short core resets while the node waited", ring_trials,
             long_trials, trials - ring_trials - long_trials);
    $display("%0d held requests cut by a ring reset: %0d written (%0d after the next ring edge), %0d dropped, %0d with another register changed",
             held_trials, held_written, held_late, held_dropped, held_strayed);
    if (held_late < HELD_LATE_LEAST)
      fail($sformatf("only %0d held requests were written after the next ring edge", held_late));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
