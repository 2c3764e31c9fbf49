diff --git a/rtl/cap_config.sv b/rtl/cap_config.sv
index 98e50e5..e4e3bbe 100644
--- a/rtl/cap_config.sv
+++ b/rtl/cap_config.sv
@@ -23,6 +23,7 @@ module cap_config #(
   output logic [5:0]   line_stop,
   output logic [5:0]   line_cap64,
   output logic [5:0]   line_freeze,
+  output logic [5:0]   line_echo_freeze,
   output logic [95:0]  line_exponents,
   output logic [383:0] tx_coef_i,
   output logic [383:0] tx_coef_q,
@@ -40,8 +41,9 @@ module cap_config #(
   input  logic [LANES-1:0] mbist_fail
 );
 
-  localparam int LINES        = 6;
-  localparam int COEFFICIENTS = 48;
+  localparam int LINES          = 6;
+  localparam int COEFFICIENTS   = 48;
+  localparam int METAL_REVISION = 1;
 
   // core_in_reset stays high for this many edges after the reset ends, long
   // enough for the ring node to see even the shortest core reset.
@@ -202,7 +204,7 @@ module cap_config #(
   // Line registers
   // ==========================================================================
 
-  logic [2:0]  ctrl     [LINES];
+  logic [3:0]  ctrl     [LINES];
   logic [15:0] exponent [LINES];
   logic [3:0]  flags    [LINES];
   logic        flags_clk;
@@ -212,7 +214,7 @@ module cap_config #(
   for (genvar l = 0; l < LINES; l++) begin : g_line
     logic        ctrl_clk;
     logic        exp_clk;
-    logic [2:0]  ctrl_bits;
+    logic [3:0]  ctrl_bits;
     logic [15:0] exp_bits;
 
     cap_clock_gate u_ctrl_gate (
@@ -233,7 +235,7 @@ module cap_config #(
       if (!rst_n) begin
         ctrl_bits <= '0;
       end else begin
-        ctrl_bits <= req_wdata[2:0];
+        ctrl_bits <= req_wdata[3:0];
       end
     end
 
@@ -253,6 +255,7 @@ module cap_config #(
     assign line_enable[l]             = ctrl[l][0];
     assign line_cap64[l]              = ctrl[l][1];
     assign line_freeze[l]             = ctrl[l][2];
+    assign line_echo_freeze[l]        = ctrl[l][3];
     assign line_exponents[l*16 +: 16] = exponent[l];
   end
 
@@ -339,7 +342,7 @@ module cap_config #(
     for (int l = 0; l < LINES; l++) begin
       if (line_index == 3'(l)) begin
         if (ctrl_hit) begin
-          read_data = {13'h0, ctrl[l]};
+          read_data = {12'h0, ctrl[l]};
         end
         if (exp_hit) begin
           read_data = exponent[l];
@@ -350,7 +353,7 @@ module cap_config #(
       end
     end
     if (info_hit) begin
-      read_data = {12'h000, 4'(LANES)};
+      read_data = {8'h00, 4'(METAL_REVISION), 4'(LANES)};
     end
     if (mbist_hit) begin
       read_data = {8'(mbist_fail), 6'h00, mbist_done, mbist_running};
diff --git a/rtl/cap_sequencer.sv b/rtl/cap_sequencer.sv
index 688d278..249e4ba 100644
--- a/rtl/cap_sequencer.sv
+++ b/rtl/cap_sequencer.sv
@@ -13,6 +13,7 @@ module cap_sequencer #(
   input  logic [5:0]        line_stop,
   input  logic [5:0]        line_cap64,
   input  logic [5:0]        line_freeze,
+  input  logic [5:0]        line_echo_freeze,
   input  logic [95:0]       line_exponents,
 
   input  logic [5:0]        rx_valid,
@@ -322,6 +323,7 @@ module cap_sequencer #(
   logic [2:0]  pass_line_held;
   logic        pass_start_held;
   logic        pass_freeze;
+  logic        pass_echo_freeze;
   logic [15:0] pass_exponents;
   logic [13:0] pass_error_i;
   logic [13:0] pass_error_q;
@@ -334,14 +336,16 @@ module cap_sequencer #(
 
   // padded per-line fields
   logic [7:0]   freeze_padded;
+  logic [7:0]   echo_freeze_padded;
   logic [127:0] exponents_padded;
   logic [111:0] error_i_padded;
   logic [111:0] error_q_padded;
 
-  assign freeze_padded    = {2'b00, line_freeze};
-  assign exponents_padded = {32'h0, line_exponents};
-  assign error_i_padded   = {28'h0, line_error_i};
-  assign error_q_padded   = {28'h0, line_error_q};
+  assign freeze_padded      = {2'b00, line_freeze};
+  assign echo_freeze_padded = {2'b00, line_echo_freeze};
+  assign exponents_padded   = {32'h0, line_exponents};
+  assign error_i_padded     = {28'h0, line_error_i};
+  assign error_q_padded     = {28'h0, line_error_q};
 
   cap_clock_gate u_pass_gate (
     .clk         (schedule_clk),
@@ -351,12 +355,13 @@ module cap_sequencer #(
   );
 
   always_ff @(posedge pass_clk) begin
-    pass_line_held  <= grant_line;
-    pass_start_held <= grant_start;
-    pass_freeze     <= freeze_padded[grant_line];
-    pass_exponents  <= exponents_padded[grant_line*16 +: 16];
-    pass_error_i    <= error_i_padded[grant_line*14 +: 14];
-    pass_error_q    <= error_q_padded[grant_line*14 +: 14];
+    pass_line_held   <= grant_line;
+    pass_start_held  <= grant_start;
+    pass_freeze      <= freeze_padded[grant_line];
+    pass_echo_freeze <= echo_freeze_padded[grant_line];
+    pass_exponents   <= exponents_padded[grant_line*16 +: 16];
+    pass_error_i     <= error_i_padded[grant_line*14 +: 14];
+    pass_error_q     <= error_q_padded[grant_line*14 +: 14];
   end
 
   // constellation as sampled at the pass start, read by the slicer
@@ -439,6 +444,7 @@ module cap_sequencer #(
   logic [13:0]      rail_error;
   logic [13:0]      section_error;
   logic [3:0]       section_exponent;
+  logic             section_freeze;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
@@ -454,6 +460,9 @@ module cap_sequencer #(
   assign rail_error    = section[0] ? pass_error_q : pass_error_i;
   assign section_error = (section[2:1] == 2'b01) ? (14'h0 - rail_error) : rail_error;
 
+  // The echo freeze holds the echo canceller's taps alone.
+  assign section_freeze = pass_freeze | (pass_echo_freeze & (section[2:1] == 2'b01));
+
   always_comb begin
     case (section)
       3'd0:       section_exponent = pass_exponents[3:0];
@@ -486,7 +495,7 @@ module cap_sequencer #(
     control_address    <= address;
     control_start      <= pass_start_held;
     issued_error       <= section_error;
-    issued_freeze      <= pass_freeze;
+    issued_freeze      <= section_freeze;
     issued_exponent    <= section_exponent;
   end
 
diff --git a/rtl/kadina_cap.sv b/rtl/kadina_cap.sv
index 3693e4b..78a3cea 100644
--- a/rtl/kadina_cap.sv
+++ b/rtl/kadina_cap.sv
@@ -163,6 +163,7 @@ module kadina_cap #(
   logic [5:0]   line_stop;
   logic [5:0]   line_cap64;
   logic [5:0]   line_freeze;
+  logic [5:0]   line_echo_freeze;
   logic [95:0]  line_exponents;
   logic [383:0] tx_coef_i;
   logic [383:0] tx_coef_q;
@@ -216,6 +217,7 @@ module kadina_cap #(
     .line_stop        (line_stop),
     .line_cap64       (line_cap64),
     .line_freeze      (line_freeze),
+    .line_echo_freeze (line_echo_freeze),
     .line_exponents   (line_exponents),
     .tx_coef_i        (tx_coef_i),
     .tx_coef_q        (tx_coef_q),
@@ -348,6 +350,7 @@ module kadina_cap #(
     .line_stop          (line_stop),
     .line_cap64         (line_cap64),
     .line_freeze        (line_freeze),
+    .line_echo_freeze   (line_echo_freeze),
     .line_exponents     (line_exponents),
     .rx_valid           (rx_valid),
     .rx_sample          (rx_sample),
@@ -485,8 +488,10 @@ module kadina_cap #(
   // count starts one lane earlier and the chain costs one more hop.
   localparam int LAST_TAP_LANE = 15 / ((16 + LANES - 1) / LANES);
 
+  // A core reset drops the pass in flight, and its pass_done with it.
   decision_latency : assert property (
-    @(posedge clk) $past(last_accumulate[LAST_TAP_LANE], 4) |-> (pass_done || $past(pass_done, 1) || $past(pass_done, 2) || $past(pass_done, 3))
+    @(posedge clk) disable iff (core_rst_n !== 1'b1)
+    $past(last_accumulate[LAST_TAP_LANE], 4) |-> (pass_done || $past(pass_done, 1) || $past(pass_done, 2) || $past(pass_done, 3))
   );
 
 endmodule
