// ============================================================================
// sram_compare_tb.sv  Cycle trace of either two-port SRAM model
// ============================================================================

`timescale 1ns/1ps

// The kit's model is compiled after this file. It sets no time unit and
// holds its functional branch behind this macro, so both come from here.
`define FUNCTIONAL

module sram_compare_tb;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam int A = 0;
  localparam int B = 1;
  localparam logic [31:0] SEED = 32'h2545_f491;

  typedef enum int {QUIET, OFF, HOLD, READ, WRITE, WRITE_THROUGH} operation_t;
  typedef enum int {ALIGNED, OFFSET, STOPPED} clock_mode_t;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic        clock          [2];
  logic        memory_enable  [2];
  logic        write_enable   [2];
  logic        read_enable    [2];
  logic [7:0]  address        [2];
  logic [31:0] data_in        [2];
  logic [31:0] bit_mask       [2];
  logic        test_clock     [2];
  logic        test_enable    [2];
  logic        test_memory    [2];
  logic        test_write     [2];
  logic        test_read      [2];
  logic [7:0]  test_address   [2];
  logic [31:0] test_data      [2];
  logic [31:0] test_mask      [2];
  wire  [31:0] data_out       [2];

  // The model looks for g_lane[N] in its path, as in the design, and finds
  // no fault set for that lane.
  for (genvar lane = 0; lane < 1; lane++) begin : g_lane
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clock[A]),
      .A_MEN       (memory_enable[A]),
      .A_WEN       (write_enable[A]),
      .A_REN       (read_enable[A]),
      .A_ADDR      (address[A]),
      .A_DIN       (data_in[A]),
      .A_DLY       (1'b1),
      .A_DOUT      (data_out[A]),
      .A_BM        (bit_mask[A]),
      .A_BIST_CLK  (test_clock[A]),
      .A_BIST_EN   (test_enable[A]),
      .A_BIST_MEN  (test_memory[A]),
      .A_BIST_WEN  (test_write[A]),
      .A_BIST_REN  (test_read[A]),
      .A_BIST_ADDR (test_address[A]),
      .A_BIST_DIN  (test_data[A]),
      .A_BIST_BM   (test_mask[A]),
      .B_CLK       (clock[B]),
      .B_MEN       (memory_enable[B]),
      .B_WEN       (write_enable[B]),
      .B_REN       (read_enable[B]),
      .B_ADDR      (address[B]),
      .B_DIN       (data_in[B]),
      .B_DLY       (1'b1),
      .B_DOUT      (data_out[B]),
      .B_BM        (bit_mask[B]),
      .B_BIST_CLK  (test_clock[B]),
      .B_BIST_EN   (test_enable[B]),
      .B_BIST_MEN  (test_memory[B]),
      .B_BIST_WEN  (test_write[B]),
      .B_BIST_REN  (test_read[B]),
      .B_BIST_ADDR (test_address[B]),
      .B_BIST_DIN  (test_data[B]),
      .B_BIST_BM   (test_mask[B])
    );
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of its own, so both runs draw the same sequence whichever
  // model is compiled in.
  logic [31:0] random_state = SEED;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return draw() % 100 < percent;
  endfunction

  function automatic int pick(input int count);
    return draw() % count;
  endfunction

  // ==========================================================================
  // Clocking
  // ==========================================================================

  clock_mode_t clock_mode                = ALIGNED;
  bit          functional_running [2]    = '{1'b1, 1'b1};
  bit          test_running [2]          = '{1'b1, 1'b1};

  // Inputs change and the trace line is written 3 ns before port A rises,
  // when every clock is low, so a change of BIST_EN never makes an edge on
  // the macro's clock multiplexer. Port B rises 5 ns after port A in OFFSET.
  task automatic clock_edges();
    #3;
    for (int port = A; port <= B; port++)
      if (port == A || clock_mode != OFFSET) begin
        clock[port]      = functional_running[port];
        test_clock[port] = test_running[port];
      end
    #5;
    if (clock_mode == OFFSET) begin
      clock[B]      = functional_running[B];
      test_clock[B] = test_running[B];
    end
    #5;
    for (int port = A; port <= B; port++)
      if (port == A || clock_mode != OFFSET) begin
        clock[port]      = 1'b0;
        test_clock[port] = 1'b0;
      end
    #5;
    clock[B]      = 1'b0;
    test_clock[B] = 1'b0;
    #2;
  endtask

  // ==========================================================================
  // Trace
  // ==========================================================================

  int trace;
  int cycle;

  function automatic logic [152:0] port_inputs(input int port);
    return {memory_enable[port], write_enable[port], read_enable[port], address[port], data_in[port],
            bit_mask[port], test_enable[port], test_memory[port], test_write[port], test_read[port],
            test_address[port], test_data[port], test_mask[port], functional_running[port],
            test_running[port]};
  endfunction

  // One line a cycle: outputs in binary, so a single unknown bit shows, then
  // the inputs that the edge saw, so a change of stimulus shows too.
  task automatic step();
    clock_edges();
    $fdisplay(trace, "%0d %b %b %0d %h %h", cycle, data_out[A], data_out[B], clock_mode,
              port_inputs(A), port_inputs(B));
    cycle++;
  endtask

  // ==========================================================================
  // Counts
  // ==========================================================================

  int events [string];

  function automatic void count(input string name);
    events[name] = events.exists(name) ? events[name] + 1 : 1;
  endfunction

  function automatic void count_operation(input int port, input string name);
    count({port == A ? "port A " : "port B ", name});
  endfunction

  // ==========================================================================
  // Port drive
  // ==========================================================================

  logic [31:0] written_bits [256];
  bit          outside_rules;

  function automatic string operation_name(input operation_t operation);
    case (operation)
      QUIET, OFF: return "no access, MEN low";
      HOLD:       return "no access, MEN high";
      READ:       return "read";
      WRITE:      return "write";
      default:    return "write-through";
    endcase
  endfunction

  function automatic string mask_name(input logic [31:0] mask);
    if (mask == '1) return "full mask";
    if (mask == '0) return "empty mask";
    return "partial mask";
  endfunction

  // The chosen path gets the operation and the other path random values,
  // which the macro must ignore. QUIET holds both memory enables low, as
  // the datasheet asks around a change of BIST_EN.
  task automatic drive(input int port, input operation_t operation, input logic [7:0] word,
                       input logic [31:0] data, input logic [31:0] mask);
    logic [2:0] enables;
    logic       test_path;

    case (operation)
      QUIET, OFF:    enables = {1'b0, draw() % 2 == 1, draw() % 2 == 1};
      HOLD:          enables = 3'b100;
      READ:          enables = 3'b101;
      WRITE:         enables = 3'b110;
      WRITE_THROUGH: enables = 3'b111;
    endcase
    test_path = test_enable[port] === 1'b1;

    {memory_enable[port], write_enable[port], read_enable[port]} = 3'(draw());
    {test_memory[port], test_write[port], test_read[port]}       = 3'(draw());
    address[port]      = draw();
    data_in[port]      = draw();
    bit_mask[port]     = draw();
    test_address[port] = draw();
    test_data[port]    = draw();
    test_mask[port]    = draw();

    if (test_path) begin
      {test_memory[port], test_write[port], test_read[port]} = enables;
      test_address[port] = word;
      test_data[port]    = data;
      test_mask[port]    = mask;
    end else begin
      {memory_enable[port], write_enable[port], read_enable[port]} = enables;
      address[port]  = word;
      data_in[port]  = data;
      bit_mask[port] = mask;
    end
    if (operation == QUIET || test_enable[port] === 1'bx) begin
      memory_enable[port] = 1'b0;
      test_memory[port]   = 1'b0;
    end
  endtask

  // Bookkeeping of one edge, from the operation that each port's selected
  // path carries and whether that path's clock runs.
  function automatic void account(input operation_t operation [2], input logic [7:0] word [2],
                                  input logic [31:0] mask [2]);
    bit          running [2];
    logic [31:0] known [2];

    for (int port = A; port <= B; port++) begin
      running[port] = test_enable[port] === 1'b1 ? test_running[port] : functional_running[port];
      known[port]   = written_bits[word[port]];
    end

    for (int port = A; port <= B; port++) begin
      string path;
      path = test_enable[port] === 1'b1 ? "BIST " : "";
      if (test_enable[port] === 1'bx) begin
        count_operation(port, "no access, BIST_EN unknown");
        continue;
      end
      if (!running[port]) begin
        count_operation(port, {path, "access with its clock stopped"});
        continue;
      end
      case (operation[port])
        READ: begin
          count_operation(port, {path, "read"});
          if (known[port] == '0) count("read of a never-written word");
          else if (known[port] != '1) count("read of a partly written word");
        end
        WRITE, WRITE_THROUGH: begin
          count_operation(port, {path, operation_name(operation[port]), ", ", mask_name(mask[port])});
          written_bits[word[port]] |= mask[port];
        end
        default: count_operation(port, {path, operation_name(operation[port])});
      endcase
      if (outside_rules && operation[port] inside {READ, WRITE, WRITE_THROUGH})
        count("access while BIST_EN toggles");
    end

    if (running[A] && running[B] && word[A] == word[B]) begin
      if (operation[A] == READ && operation[B] inside {WRITE, WRITE_THROUGH})
        count(clock_mode == OFFSET ? "A read, B write, one word, clocks apart"
                                   : "A read, B write, one word, one edge");
      if (operation[B] == READ && operation[A] inside {WRITE, WRITE_THROUGH})
        count(clock_mode == OFFSET ? "B read, A write, one word, clocks apart"
                                   : "B read, A write, one word, one edge");
      if (operation[A] inside {WRITE, WRITE_THROUGH} && operation[B] inside {WRITE, WRITE_THROUGH})
        count("both ports write one word, clocks apart");
    end
  endfunction

  // One cycle of both ports
  task automatic access(input operation_t operation_a, input logic [7:0] word_a, input logic [31:0] data_a,
                        input logic [31:0] mask_a, input operation_t operation_b, input logic [7:0] word_b,
                        input logic [31:0] data_b, input logic [31:0] mask_b);
    operation_t  operation [2];
    logic [7:0]  word [2];
    logic [31:0] mask [2];

    operation = '{operation_a, operation_b};
    word      = '{word_a, word_b};
    mask      = '{mask_a, mask_b};
    drive(A, operation_a, word_a, data_a, mask_a);
    drive(B, operation_b, word_b, data_b, mask_b);
    account(operation, word, mask);
    step();
  endtask

  task automatic idle();
    access(QUIET, 0, 0, 0, QUIET, 0, 0, 0);
  endtask

  // ==========================================================================
  // Random stimulus
  // ==========================================================================

  logic [7:0] hot_words [8] = '{8'h00, 8'h01, 8'h55, 8'h7f, 8'h80, 8'haa, 8'hfe, 8'hff};

  function automatic logic [7:0] random_word();
    return chance(40) ? hot_words[pick(8)] : 8'(draw());
  endfunction

  function automatic logic [31:0] random_mask();
    case (pick(6))
      0, 1: return '1;
      2:    return '0;
      3:    return 32'h1 << pick(32);
      4:    return 32'hff << (8 * pick(4));
      default: return draw();
    endcase
  endfunction

  function automatic operation_t random_operation();
    case (pick(10))
      0:       return OFF;
      1:       return HOLD;
      2, 3, 4: return READ;
      5, 6, 7: return WRITE;
      default: return WRITE_THROUGH;
    endcase
  endfunction

  // Two writes of one word at one edge are left out, because the order of
  // the two ports' nonblocking writes is a race in either model.
  task automatic random_cycle();
    operation_t operation [2];
    logic [7:0] word [2];

    for (int port = A; port <= B; port++) begin
      operation[port] = random_operation();
      word[port]      = random_word();
    end
    if (chance(25)) word[B] = word[A];
    if (clock_mode != OFFSET && word[A] == word[B] && operation[A] inside {WRITE, WRITE_THROUGH}
        && operation[B] inside {WRITE, WRITE_THROUGH})
      operation[A] = READ;
    access(operation[A], word[A], draw(), random_mask(), operation[B], word[B], draw(), random_mask());
  endtask

  // A segment holds BIST_EN and the clock mode. Between segments the edges on
  // both sides of a change are idle, as the datasheet asks.
  task automatic random_segment();
    int length;

    idle();
    test_enable[A] = chance(35);
    test_enable[B] = chance(80) ? test_enable[A] : ~test_enable[A];
    if (test_enable[A] != test_enable[B]) count("segment with BIST_EN of one port only");
    functional_running = '{1'b1, 1'b1};
    test_running       = '{1'b1, 1'b1};
    case (pick(8))
      0: clock_mode = OFFSET;
      1: begin
        clock_mode = STOPPED;
        for (int port = A; port <= B; port++)
          if (chance(50)) functional_running[port] = 1'b0;
          else test_running[port] = 1'b0;
      end
      default: clock_mode = ALIGNED;
    endcase
    idle();

    length = 4 + pick(45);
    for (int index = 0; index < length; index++) begin
      random_cycle();
      case (clock_mode)
        OFFSET:  count("cycle with port B's clock 5 ns late");
        STOPPED: count("cycle with a clock stopped");
        default: ;
      endcase
    end
  endtask

  // ==========================================================================
  // Directed stimulus
  // ==========================================================================

  task automatic power_up();
    for (int port = A; port <= B; port++) begin
      clock[port]       = 1'b0;
      test_clock[port]  = 1'b0;
      test_enable[port] = 1'bx;
    end
    for (int index = 0; index < 4; index++) begin
      idle();
      count("cycle with BIST_EN unknown");
    end
    test_enable = '{1'b0, 1'b0};
    idle();
  endtask

  task automatic never_written();
    for (int index = 0; index < 16; index++)
      access(READ, 8'h10 + index, 0, 0, READ, 8'h20 + index, 0, 0);
    for (int index = 0; index < 16; index++)
      access(WRITE_THROUGH, 8'h30 + index, draw(), 32'h0000_ffff, READ, 8'h30 + index, 0, 0);
    for (int index = 0; index < 16; index++)
      access(READ, 8'h30 + index, 0, 0, HOLD, 0, 0, 0);
  endtask

  task automatic write_and_read_back();
    for (int index = 0; index < 16; index++) begin
      access(OFF, 0, 0, 0, WRITE, 8'h40 + index, draw(), '1);
      access(READ, 8'h40 + index, 0, 0, OFF, 0, 0, 0);
    end
  endtask

  // Port A reads the word that port B writes at the same edge, then reads
  // it again one cycle later.
  task automatic same_word();
    for (int index = 0; index < 16; index++) begin
      access(READ, 8'h40 + index, 0, 0, WRITE, 8'h40 + index, draw(), random_mask());
      access(READ, 8'h40 + index, 0, 0, WRITE_THROUGH, 8'h40 + index, draw(), random_mask());
      access(READ, 8'h40 + index, 0, 0, READ, 8'h40 + index, 0, 0);
    end
  endtask

  task automatic walking_masks();
    access(OFF, 0, 0, 0, WRITE, 8'h50, 32'h0, '1);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      access(READ, 8'h50, 0, 0, WRITE_THROUGH, 8'h50, '1, 32'h1 << bit_index);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      access(READ, 8'h50, 0, 0, WRITE, 8'h50, 32'h0, ~(32'h1 << bit_index));
    access(READ, 8'h50, 0, 0, WRITE, 8'h50, draw(), 32'h0);
    access(READ, 8'h50, 0, 0, OFF, 0, 0, 0);
  endtask

  // The memory test's pattern: port B writes through the BIST inputs with
  // the mask high and the two data bits repeated, port A reads them back
  // one address behind. Then random BIST masks, while B_BM carries other
  // random values.
  task automatic memory_test_pattern();
    logic [1:0] pattern;

    idle();
    test_enable = '{1'b1, 1'b1};
    idle();
    for (int pass = 0; pass < 2; pass++) begin
      pattern = pass == 0 ? 2'b01 : 2'b10;
      for (int word = 0; word <= 256; word++)
        access(word > 0 ? READ : HOLD, 8'(word - 1), 0, 0, word < 256 ? WRITE : HOLD, 8'(word),
               {16{pattern}}, '1);
    end
    for (int index = 0; index < 32; index++)
      access(READ, 8'h60 + index, 0, 0, WRITE, 8'h60 + index, draw(), random_mask());
    for (int index = 0; index < 32; index++)
      access(READ, 8'h60 + index, 0, 0, READ, 8'h60 + index, 0, 0);
    idle();
    test_enable = '{1'b0, 1'b0};
    idle();
  endtask

  // BIST_EN toggles with traffic on the edges around it, which the datasheet
  // forbids. The kit's functional model still defines the result.
  task automatic switching_under_traffic();
    outside_rules = 1'b1;
    for (int index = 0; index < 96; index++) begin
      for (int port = A; port <= B; port++)
        if (chance(50)) begin
          test_enable[port] = ~test_enable[port];
          count("BIST_EN change next to traffic");
        end
      random_cycle();
    end
    outside_rules = 1'b0;
    idle();
    test_enable = '{1'b0, 1'b0};
    idle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;
    int    minimum_cycles;

    if (!$value$plusargs("trace=%s", path)) $fatal(1, "no +trace=FILE");
    if (!$value$plusargs("cycles=%d", minimum_cycles)) minimum_cycles = 20000;
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "cannot write %s", path);
    foreach (written_bits[word]) written_bits[word] = '0;

    power_up();
    never_written();
    write_and_read_back();
    same_word();
    walking_masks();
    memory_test_pattern();
    switching_under_traffic();
    while (cycle < minimum_cycles) random_segment();

    $fdisplay(trace, "end %0d", cycle);
    $fclose(trace);

    $display("sram compare: %0d cycles", cycle);
    foreach (events[name])
      $display("sram compare: %s: %0d", name, events[name]);
    $finish;
  end

endmodule
