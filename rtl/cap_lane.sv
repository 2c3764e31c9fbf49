// ============================================================================
// cap_lane.sv  Tap lane: SRAM, LMS update and MAC
// ============================================================================

module cap_lane #(
  parameter int LANES      = 5,
  parameter int LANE_INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,

  input  logic               control_in_active,
  input  logic [LANES-1:0]   control_in_lane_valid,
  input  logic [2:0]         control_in_line,
  input  logic [2:0]         control_in_section,
  input  logic [2:0]         control_in_slot,
  input  logic [7:0]         control_in_address,
  input  logic               control_in_start,

  output logic               control_out_active,
  output logic [LANES-1:0]   control_out_lane_valid,
  output logic [2:0]         control_out_line,
  output logic [2:0]         control_out_section,
  output logic [2:0]         control_out_slot,
  output logic [7:0]         control_out_address,
  output logic               control_out_start,

  input  logic [13:0]        update_in_error,
  input  logic               update_in_freeze,
  input  logic [3:0]         update_in_exponent,
  output logic [13:0]        update_out_error,
  output logic               update_out_freeze,
  output logic [3:0]         update_out_exponent,

  input  logic [13:0]        link_in_entry0,
  input  logic [13:0]        link_in_entry1,
  output logic [13:0]        link_out_entry0,
  output logic [13:0]        link_out_entry1,

  input  logic [35:0]        chain_in,
  output logic [35:0]        chain_out,
  output logic               chain_out_valid,
  output logic [2:0]         chain_out_line,
  output logic [2:0]         chain_out_section,
  output logic               chain_out_start,

  output logic               pass_last_accumulate,

  input  logic               bist_enable,
  input  logic               bist_read,
  input  logic               bist_write,
  input  logic [7:0]         bist_address,
  input  logic [1:0]         bist_data,
  input  logic [1:0]         bist_expect,
  input  logic               bist_clear,
  output logic               memory_fail
);

  // ==========================================================================
  // Block sizes
  // ==========================================================================

  localparam int BLOCK_RX = (32 + LANES - 1) / LANES;
  localparam int BLOCK_EC = (24 + LANES - 1) / LANES;
  localparam int BLOCK_FB = (16 + LANES - 1) / LANES;

  // parity of the block's highest tap, the tap of slot 0
  localparam logic PARITY_RX = 1'((((LANE_INDEX + 1) * BLOCK_RX) - 1) % 2);
  localparam logic PARITY_EC = 1'((((LANE_INDEX + 1) * BLOCK_EC) - 1) % 2);
  localparam logic PARITY_FB = 1'((((LANE_INDEX + 1) * BLOCK_FB) - 1) % 2);

  // slots of the two taps that start at 1.0 (RXI tap 16, RXQ tap 17)
  localparam int  CENTER_I_SLOT = ((LANE_INDEX + 1) * BLOCK_RX) - 1 - 16;
  localparam int  CENTER_Q_SLOT = ((LANE_INDEX + 1) * BLOCK_RX) - 1 - 17;
  localparam logic CENTER_I_HERE = (CENTER_I_SLOT >= 0) && (CENTER_I_SLOT < BLOCK_RX);
  localparam logic CENTER_Q_HERE = (CENTER_Q_SLOT >= 0) && (CENTER_Q_SLOT < BLOCK_RX);

  localparam logic [15:0] COEFFICIENT_ONE = 16'h4000;

  // ==========================================================================
  // Operands
  // ==========================================================================

  // An entry enters a multiplier as the sample, or as the I or Q level of a
  // symbol pair times 1024. The form is a one-hot select held in registers,
  // so that a single level of logic stands before each multiplier.
  localparam logic [2:0] FORM_SAMPLE  = 3'b001;
  localparam logic [2:0] FORM_LEVEL_I = 3'b010;
  localparam logic [2:0] FORM_LEVEL_Q = 3'b100;

  function automatic logic [13:0] operand(input logic [13:0] entry, input logic [2:0] form);
    operand[9:0]   = {10{form[0]}} & entry[9:0];
    operand[13:10] = ({4{form[0]}} & entry[13:10]) | ({4{form[1]}} & entry[7:4]) | ({4{form[2]}} & entry[3:0]);
  endfunction

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  // The lane's flops and stage gates run on lane_clk, from the gate at the
  // end of this file. The SRAM stays on clk.
  logic lane_clk;

  // ==========================================================================
  // S0: control word, read issue
  // ==========================================================================

  logic             s0_clk;
  logic             s0_active;
  logic [LANES-1:0] s0_lane_valid;
  logic [2:0]       s0_line;
  logic [2:0]       s0_section;
  logic [2:0]       s0_slot;
  logic [7:0]       s0_address;
  logic             s0_start;

  cap_clock_gate u_s0_gate (
    .clk         (lane_clk),
    .enable      (control_in_active),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_active <= 1'b0;
    end else begin
      s0_active <= control_in_active;
    end
  end

  always_ff @(posedge s0_clk) begin
    s0_lane_valid <= control_in_lane_valid;
    s0_line       <= control_in_line;
    s0_section    <= control_in_section;
    s0_slot       <= control_in_slot;
    s0_address    <= control_in_address;
    s0_start      <= control_in_start;
  end

  assign control_out_active     = s0_active;
  assign control_out_lane_valid = s0_lane_valid;
  assign control_out_line       = s0_line;
  assign control_out_section    = s0_section;
  assign control_out_slot       = s0_slot;
  assign control_out_address    = s0_address;
  assign control_out_start      = s0_start;

  // slot decode
  logic       s0_valid;
  logic [2:0] s0_block_last;
  logic       s0_parity_base;
  logic       s0_is_rx;
  logic       s0_parity;
  logic [2:0] s0_form;
  logic       s0_first;
  logic       s0_second;
  logic       s0_penultimate;
  logic       s0_last;
  logic       s0_center;
  logic       s0_pass_end;

  assign s0_valid = s0_active & s0_lane_valid[LANE_INDEX];

  always_comb begin
    case (s0_section)
      3'd0, 3'd1: begin
        s0_block_last  = 3'(BLOCK_RX - 1);
        s0_parity_base = PARITY_RX;
      end
      3'd2, 3'd3: begin
        s0_block_last  = 3'(BLOCK_EC - 1);
        s0_parity_base = PARITY_EC;
      end
      default: begin
        s0_block_last  = 3'(BLOCK_FB - 1);
        s0_parity_base = PARITY_FB;
      end
    endcase
  end

  assign s0_is_rx       = (s0_section == 3'd0) | (s0_section == 3'd1);
  assign s0_parity      = s0_parity_base ^ s0_slot[0];
  assign s0_form        = s0_is_rx ? FORM_SAMPLE : (s0_parity ? FORM_LEVEL_Q : FORM_LEVEL_I);
  assign s0_first       = (s0_slot == 3'd0);
  assign s0_second      = (s0_slot == 3'd1);
  assign s0_penultimate = (s0_slot == s0_block_last - 3'd1);
  assign s0_last        = (s0_slot == s0_block_last);
  assign s0_pass_end    = s0_last & (s0_section == 3'd5);
  assign s0_center      = (CENTER_I_HERE & (s0_section == 3'd0) & (s0_slot == 3'(CENTER_I_SLOT)))
                        | (CENTER_Q_HERE & (s0_section == 3'd1) & (s0_slot == 3'(CENTER_Q_SLOT)));

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic        read_enable;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign read_enable = s0_valid & ~s0_start;

  // Memory test commands, registered once more beside the SRAM pins
  logic       column_clk;
  logic       column_enable;
  logic       column_read;
  logic       column_write;
  logic       column_clear;
  logic [7:0] column_address;
  logic [1:0] column_data;
  logic [1:0] column_expect;

  cap_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (bist_enable | column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_enable <= 1'b0;
      column_read   <= 1'b0;
      column_write  <= 1'b0;
      column_clear  <= 1'b0;
    end else begin
      column_enable <= bist_enable;
      column_read   <= bist_read;
      column_write  <= bist_write;
      column_clear  <= bist_clear;
    end
  end

  always_ff @(posedge column_clk) begin
    column_address <= bist_address;
    column_data    <= bist_data;
    column_expect  <= bist_expect;
  end

  cap_sram_2p u_sram (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (read_enable),
    .read_address  (s0_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (column_enable),
    .bist_read     (column_read),
    .bist_write    (column_write),
    .bist_address  (column_address),
    .bist_data     (column_data)
  );

  // ==========================================================================
  // Memory test compare
  // ==========================================================================

  // A test read is taken by the capture flops of S2 one cycle after the
  // macro samples it, and compared in the cycle after that.
  logic        compare_clk;
  logic        compare_read_1;
  logic        compare_read_2;
  logic [1:0]  compare_expect_1;
  logic [1:0]  compare_expect_2;
  logic [31:0] captured_word;
  logic        mismatch;

  cap_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (column_read | column_clear | compare_read_1 | compare_read_2),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read_1 <= 1'b0;
      compare_read_2 <= 1'b0;
      memory_fail    <= 1'b0;
    end else begin
      compare_read_1 <= column_read;
      compare_read_2 <= compare_read_1;
      memory_fail    <= (memory_fail & ~column_clear) | (compare_read_2 & mismatch);
    end
  end

  always_ff @(posedge compare_clk) begin
    compare_expect_1 <= column_expect;
    compare_expect_2 <= compare_expect_1;
  end

  // ==========================================================================
  // S1: SRAM access
  // ==========================================================================

  logic        s1_flag_clk;
  logic        s1_data_clk;
  logic        s1_active;
  logic        s1_valid;
  logic        s1_start;
  logic        s1_first;
  logic        s1_second;
  logic        s1_penultimate;
  logic        s1_last;
  logic        s1_pass_end;
  logic [2:0]  s1_line;
  logic [2:0]  s1_section;
  logic [7:0]  s1_address;
  logic        s1_center;
  logic [2:0]  s1_form;

  cap_clock_gate u_s1_flag_gate (
    .clk         (lane_clk),
    .enable      (s0_active),
    .test_enable (scan_en),
    .gated_clk   (s1_flag_clk)
  );

  cap_clock_gate u_s1_data_gate (
    .clk         (lane_clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_data_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_active <= 1'b0;
    end else begin
      s1_active <= s0_active;
    end
  end

  always_ff @(posedge s1_flag_clk) begin
    s1_valid       <= s0_lane_valid[LANE_INDEX];
    s1_start       <= s0_start;
    s1_first       <= s0_first;
    s1_second      <= s0_second;
    s1_penultimate <= s0_penultimate;
    s1_last        <= s0_last;
    s1_pass_end    <= s0_pass_end;
    s1_line        <= s0_line;
    s1_section     <= s0_section;
  end

  always_ff @(posedge s1_data_clk) begin
    s1_address  <= s0_address;
    s1_center   <= s0_center;
    s1_form     <= s0_form;
  end

  // ==========================================================================
  // S2: read capture, update multiply
  // ==========================================================================

  logic               s1_read;
  logic               s1_live;
  logic               s2_read_clk;
  logic               s2_flag_clk;
  logic               s2_data_clk;
  logic [15:0]        s2_coefficient;
  logic [1:0]         s2_spare;
  logic [13:0]        s2_entry;
  logic               s2_active;
  logic               s2_valid;
  logic               s2_start;
  logic               s2_first;
  logic               s2_second;
  logic               s2_penultimate;
  logic               s2_last;
  logic               s2_pass_end;
  logic [2:0]         s2_line;
  logic [2:0]         s2_section;
  logic signed [13:0] s2_error;
  logic [7:0]         s2_address;
  logic               s2_freeze;
  logic               s2_center;
  logic [2:0]         s2_form;

  assign s1_live = s1_active & s1_valid;
  assign s1_read = s1_live & ~s1_start;

  cap_clock_gate u_s2_read_gate (
    .clk         (lane_clk),
    .enable      (s1_read | compare_read_1),
    .test_enable (scan_en),
    .gated_clk   (s2_read_clk)
  );

  cap_clock_gate u_s2_flag_gate (
    .clk         (lane_clk),
    .enable      (s1_active),
    .test_enable (scan_en),
    .gated_clk   (s2_flag_clk)
  );

  cap_clock_gate u_s2_data_gate (
    .clk         (lane_clk),
    .enable      (s1_live),
    .test_enable (scan_en),
    .gated_clk   (s2_data_clk)
  );

  // Read data goes straight into these flops. The macro's clock to data
  // leaves too little of the period for any logic in front of them.
  always_ff @(posedge s2_read_clk) begin
    s2_coefficient <= read_data[31:16];
    s2_spare       <= read_data[15:14];
    s2_entry       <= read_data[13:0];
  end

  assign captured_word = {s2_coefficient, s2_spare, s2_entry};
  assign mismatch      = captured_word != {16{compare_expect_2}};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_active <= 1'b0;
    end else begin
      s2_active <= s1_active;
    end
  end

  always_ff @(posedge s2_flag_clk) begin
    s2_valid       <= s1_valid;
    s2_start       <= s1_start;
    s2_first       <= s1_first;
    s2_second      <= s1_second;
    s2_penultimate <= s1_penultimate;
    s2_last        <= s1_last;
    s2_pass_end    <= s1_pass_end;
    s2_line        <= s1_line;
    s2_section     <= s1_section;
  end

  // The error and the freeze bit of a slot follow its control word by two
  // cycles, so that each lane registers them once, in the stage that uses
  // them, and passes them on from there.
  always_ff @(posedge s2_data_clk) begin
    s2_error    <= update_in_error;
    s2_freeze   <= update_in_freeze;
    s2_address  <= s1_address;
    s2_center   <= s1_center;
    s2_form     <= s1_form;
  end

  assign update_out_error  = s2_error;
  assign update_out_freeze = s2_freeze;

  // operand of the old entry
  logic signed [13:0] old_operand;
  logic signed [27:0] update_product;

  assign old_operand    = operand(s2_entry, s2_form);
  assign update_product = 28'(s2_error) * 28'(old_operand);

  // ==========================================================================
  // Entry links
  // ==========================================================================

  // The lowest two taps of this lane take the entries that the previous
  // lane read in slots 0 and 1 of the same section.
  logic        s2_live;
  logic        s2_read;
  logic        s2_take_entry0;
  logic        s2_take_entry1;
  logic        link_out0_clk;
  logic        link_out1_clk;
  logic        link_in0_clk;
  logic        link_in1_clk;
  logic [13:0] received_entry0;
  logic [13:0] received_entry1;

  assign s2_live = s2_active & s2_valid;
  assign s2_read = s2_live & ~s2_start;

  // Both entries are taken in the slot before the block's last, and only
  // when the last slot, then in S1, holds a tap. They therefore change only
  // ahead of a slot that uses them, and the MAC operand of a lane with no
  // tap in the section, or with empty first slots, holds still. A block of
  // two takes entry 1 in its last slot, since it arrives at the end of
  // slot 0.
  assign s2_take_entry0 = s2_active & ~s2_start & s2_penultimate & s1_live;
  assign s2_take_entry1 = s2_active & ~s2_start & ((s2_penultimate & ~s2_first & s1_live) | (s2_second & s2_last & s2_valid));

  cap_clock_gate u_link_out0_gate (
    .clk         (lane_clk),
    .enable      (s2_read & s2_first),
    .test_enable (scan_en),
    .gated_clk   (link_out0_clk)
  );

  cap_clock_gate u_link_out1_gate (
    .clk         (lane_clk),
    .enable      (s2_read & s2_second),
    .test_enable (scan_en),
    .gated_clk   (link_out1_clk)
  );

  cap_clock_gate u_link_in0_gate (
    .clk         (lane_clk),
    .enable      (s2_take_entry0),
    .test_enable (scan_en),
    .gated_clk   (link_in0_clk)
  );

  cap_clock_gate u_link_in1_gate (
    .clk         (lane_clk),
    .enable      (s2_take_entry1),
    .test_enable (scan_en),
    .gated_clk   (link_in1_clk)
  );

  always_ff @(posedge link_out0_clk) begin
    link_out_entry0 <= s2_entry;
  end

  always_ff @(posedge link_out1_clk) begin
    link_out_entry1 <= s2_entry;
  end

  always_ff @(posedge link_in0_clk) begin
    received_entry0 <= link_in_entry0;
  end

  always_ff @(posedge link_in1_clk) begin
    received_entry1 <= link_in_entry1;
  end

  // ==========================================================================
  // S3: shift, round, saturate, coefficient update
  // ==========================================================================

  logic               s2_update;
  logic               s3_product_clk;
  logic               s3_flag_clk;
  logic               s3_data_clk;
  logic signed [20:0] s3_product;
  logic               s3_active;
  logic               s3_valid;
  logic               s3_start;
  logic               s3_first;
  logic               s3_penultimate;
  logic               s3_last;
  logic               s3_pass_end;
  logic [2:0]         s3_line;
  logic [2:0]         s3_section;
  logic signed [15:0] s3_coefficient;
  logic [3:0]         s3_exponent;
  logic [7:0]         s3_address;
  logic               s3_freeze;
  logic               s3_center;
  logic [2:0]         s3_form;

  assign s2_update = s2_read & ~s2_freeze;

  cap_clock_gate u_s3_product_gate (
    .clk         (lane_clk),
    .enable      (s2_update),
    .test_enable (scan_en),
    .gated_clk   (s3_product_clk)
  );

  cap_clock_gate u_s3_flag_gate (
    .clk         (lane_clk),
    .enable      (s2_active),
    .test_enable (scan_en),
    .gated_clk   (s3_flag_clk)
  );

  cap_clock_gate u_s3_data_gate (
    .clk         (lane_clk),
    .enable      (s2_live),
    .test_enable (scan_en),
    .gated_clk   (s3_data_clk)
  );

  always_ff @(posedge s3_product_clk) begin
    s3_product <= 21'(update_product >>> 7);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_active <= 1'b0;
    end else begin
      s3_active <= s2_active;
    end
  end

  always_ff @(posedge s3_flag_clk) begin
    s3_valid       <= s2_valid;
    s3_start       <= s2_start;
    s3_first       <= s2_first;
    s3_penultimate <= s2_penultimate;
    s3_last        <= s2_last;
    s3_pass_end    <= s2_pass_end;
    s3_line        <= s2_line;
    s3_section     <= s2_section;
  end

  always_ff @(posedge s3_data_clk) begin
    s3_coefficient <= s2_coefficient;
    s3_exponent    <= update_in_exponent;
    s3_address     <= s2_address;
    s3_freeze      <= s2_freeze;
    s3_center      <= s2_center;
    s3_form        <= s2_form;
  end

  // the exponent follows the control word by three cycles
  assign update_out_exponent = s3_exponent;

  // Rounding half up by a shift of 8 + exponent is done as a floor shift by
  // 7 + exponent, then a floor shift by one more bit plus the bit shifted out.
  // The low 7 product bits never reach the result, so they are not kept.
  logic signed [20:0] update_scaled;
  logic signed [20:0] update_rounded;
  logic               update_overflow;
  logic signed [15:0] update_step;
  logic signed [16:0] coefficient_sum;
  logic signed [15:0] coefficient_adapted;
  logic [15:0]        coefficient_new;

  assign update_scaled      = s3_product >>> s3_exponent;
  assign update_rounded     = 21'($signed(update_scaled[20:1])) + 21'({20'h0, update_scaled[0]});
  assign update_overflow    = (update_rounded[20:15] != {6{update_rounded[15]}});
  assign update_step        = update_overflow ? {update_rounded[20], {15{~update_rounded[20]}}} : update_rounded[15:0];

  assign coefficient_sum     = 17'(s3_coefficient) + 17'(update_step);
  assign coefficient_adapted = (coefficient_sum[16] != coefficient_sum[15]) ? {coefficient_sum[16], {15{~coefficient_sum[16]}}} : coefficient_sum[15:0];

  always_comb begin
    if (s3_start) begin
      coefficient_new = s3_center ? COEFFICIENT_ONE : 16'h0;
    end else if (s3_freeze) begin
      coefficient_new = s3_coefficient;
    end else begin
      coefficient_new = coefficient_adapted;
    end
  end

  // ==========================================================================
  // S4: write-back, MAC multiply
  // ==========================================================================

  logic               s3_live;
  logic               s4_flag_clk;
  logic               s4_data_clk;
  logic               s4_active;
  logic               s4_valid;
  logic               s4_start;
  logic               s4_first;
  logic               s4_last;
  logic               s4_pass_end;
  logic [2:0]         s4_line;
  logic [2:0]         s4_section;
  logic [15:0]        s4_coefficient_new;
  logic signed [15:0] s4_coefficient;
  logic [7:0]         s4_address;
  logic [2:0]         s4_form;
  logic [2:0]         s4_source;

  assign s3_live = s3_active & s3_valid;

  // The new entry of tap k is the old entry of tap k-2, which this lane
  // captures two slots later, or which the previous lane sent for the two
  // lowest taps of the block. The source is chosen here, one stage ahead,
  // and a start pass chooses none.
  logic [2:0] s3_source;

  assign s3_source = s3_start ? 3'b000 : {s3_last, s3_penultimate & ~s3_last, ~s3_penultimate & ~s3_last};

  cap_clock_gate u_s4_flag_gate (
    .clk         (lane_clk),
    .enable      (s3_active),
    .test_enable (scan_en),
    .gated_clk   (s4_flag_clk)
  );

  cap_clock_gate u_s4_data_gate (
    .clk         (lane_clk),
    .enable      (s3_live),
    .test_enable (scan_en),
    .gated_clk   (s4_data_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_active <= 1'b0;
    end else begin
      s4_active <= s3_active;
    end
  end

  always_ff @(posedge s4_flag_clk) begin
    s4_valid       <= s3_valid;
    s4_start       <= s3_start;
    s4_first       <= s3_first;
    s4_last        <= s3_last;
    s4_pass_end    <= s3_pass_end;
    s4_line        <= s3_line;
    s4_section     <= s3_section;
  end

  always_ff @(posedge s4_data_clk) begin
    s4_coefficient_new <= coefficient_new;
    s4_coefficient     <= s3_coefficient;
    s4_address         <= s3_address;
    s4_form            <= s3_form;
    s4_source          <= s3_source;
  end

  logic [13:0] new_entry;

  assign new_entry = ({14{s4_source[0]}} & s2_entry)
                   | ({14{s4_source[1]}} & received_entry0)
                   | ({14{s4_source[2]}} & received_entry1);

  assign write_enable  = s4_active & s4_valid;
  assign write_address = s4_address;
  assign write_data    = {s4_coefficient_new, 2'b00, new_entry};

  // MAC with the coefficient as read
  logic signed [13:0] new_operand;
  logic signed [29:0] mac_product;

  assign new_operand = operand(new_entry, s4_form);
  assign mac_product = 30'(s4_coefficient) * 30'(new_operand);

  // ==========================================================================
  // S5: accumulate
  // ==========================================================================

  logic               s4_mac;
  logic               s5_product_clk;
  logic               s5_flag_clk;
  logic signed [29:0] s5_product;
  logic               s5_active;
  logic               s5_mac;
  logic               s5_first;
  logic               s5_last;
  logic               s5_pass_end;
  logic [2:0]         s5_line;
  logic [2:0]         s5_section;
  logic               s5_start;

  assign s4_mac = s4_active & s4_valid & ~s4_start;

  cap_clock_gate u_s5_product_gate (
    .clk         (lane_clk),
    .enable      (s4_mac),
    .test_enable (scan_en),
    .gated_clk   (s5_product_clk)
  );

  cap_clock_gate u_s5_flag_gate (
    .clk         (lane_clk),
    .enable      (s4_active),
    .test_enable (scan_en),
    .gated_clk   (s5_flag_clk)
  );

  always_ff @(posedge s5_product_clk) begin
    s5_product <= mac_product;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_active <= 1'b0;
    end else begin
      s5_active <= s4_active;
    end
  end

  always_ff @(posedge s5_flag_clk) begin
    s5_mac      <= s4_valid & ~s4_start;
    s5_first    <= s4_first;
    s5_last     <= s4_last;
    s5_pass_end <= s4_pass_end;
    s5_line     <= s4_line;
    s5_section  <= s4_section;
    s5_start    <= s4_start;
  end

  // Slots of taps beyond the section's length add nothing, and the first
  // slot of a section starts a new sum whether or not its tap exists.
  logic               accumulator_clk;
  logic signed [35:0] accumulator;
  logic signed [35:0] accumulator_base;
  logic signed [35:0] accumulator_addend;

  cap_clock_gate u_accumulator_gate (
    .clk         (lane_clk),
    .enable      (s5_active),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  assign accumulator_base   = s5_first ? 36'sh0 : accumulator;
  assign accumulator_addend = s5_mac ? 36'(s5_product) : 36'sh0;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_base + accumulator_addend;
  end

  assign pass_last_accumulate = s5_active & s5_pass_end;

  // ==========================================================================
  // S6: partial-sum chain
  // ==========================================================================

  logic       s6_flag_clk;
  logic       s6_active;
  logic       s6_last;
  logic [2:0] s6_line;
  logic [2:0] s6_section;
  logic       s6_start;
  logic       s6_chain;
  logic       chain_clk;

  cap_clock_gate u_s6_flag_gate (
    .clk         (lane_clk),
    .enable      (s5_active),
    .test_enable (scan_en),
    .gated_clk   (s6_flag_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_active <= 1'b0;
    end else begin
      s6_active <= s5_active;
    end
  end

  always_ff @(posedge s6_flag_clk) begin
    s6_last    <= s5_last;
    s6_line    <= s5_line;
    s6_section <= s5_section;
    s6_start   <= s5_start;
  end

  assign s6_chain = s6_active & s6_last;

  cap_clock_gate u_chain_gate (
    .clk         (lane_clk),
    .enable      (s6_chain),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= s6_chain;
    end
  end

  always_ff @(posedge chain_clk) begin
    chain_out         <= chain_in + accumulator;
    chain_out_line    <= s6_line;
    chain_out_section <= s6_section;
    chain_out_start   <= s6_start;
  end

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  // Every flop of the lane loads from a stage whose active bit is set, or
  // from the incoming control word, and chain_out_valid has to fall after
  // the last chain slot. The capture flops also load for a test read.
  // With all of these clear no flop on lane_clk can change.
  logic lane_busy;

  assign lane_busy = control_in_active | s0_active | s1_active | s2_active | s3_active
                   | s4_active | s5_active | s6_active | chain_out_valid | compare_read_1;

  cap_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A word is written four slots after its read and passes of one line
  // never overlap, so the two ports never meet on one word.
  sram_port_collision : assert property (
    @(posedge clk) (read_enable && write_enable) |-> (s0_address != write_address)
  );

  // BIST_EN has no timing arc in the macro's Liberty, so it may change only
  // with the macro idle in the cycles on both sides of the change.
  logic memory_access;

  assign memory_access = read_enable | write_enable | column_read | column_write;

  bist_enable_idle : assert property (
    @(posedge clk) disable iff (!rst_n) $changed(column_enable) |-> !memory_access && !$past(memory_access)
  );

  bist_excludes_traffic : assert property (
    @(posedge clk) disable iff (!rst_n) column_enable |-> !(read_enable || write_enable)
  );

  bist_one_port : assert property (
    @(posedge clk) disable iff (!rst_n) !(column_read && column_write)
  );

endmodule
