diff --git a/model/gen_cases.py b/model/gen_cases.py
index d3d9b69..b07d169 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,10 +13,10 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from cap_model import (  # noqa: E402
-    CTRL_BASE, CTRL_CAP64, CTRL_ENABLE, CTRL_FREEZE, ECI, EXP_BASE, FBI, FBQ, FLAG_SYM_DROP, INFO,
-    LEVEL_SCALE, LINES, MBIST, MBIST_DONE, MBIST_START, OP_READ, OP_WRITE, RXI, RXQ, STAT_BASE,
-    STAT_IN_SERVICE, STATUS_DONE, STATUS_REFUSED, TXI_BASE, TXQ_BASE, Line, Registers, Session,
-    SymbolSlot, clip, pair_from_symbol, ring_answer, round_shift, run_session, saturate,
+    CTRL_BASE, CTRL_CAP64, CTRL_ECHO_FREEZE, CTRL_ENABLE, CTRL_FREEZE, ECI, EXP_BASE, FBI, FBQ,
+    FLAG_SYM_DROP, INFO, LEVEL_SCALE, LINES, MBIST, MBIST_DONE, MBIST_START, OP_READ, OP_WRITE, RXI, RXQ,
+    SECTIONS, STAT_BASE, STAT_IN_SERVICE, STATUS_DONE, STATUS_REFUSED, TXI_BASE, TXQ_BASE, Line, LineConfig,
+    Registers, Session, SymbolSlot, clip, pair_from_symbol, ring_answer, round_shift, run_session, saturate,
     symbol_from_codes,
 )
 
@@ -280,7 +280,36 @@ def build_adapt(rng):
     for line in range(LINES):
         exp = exp_word(*((line + field_index) % 4 for field_index in range(4)))
         run.add(random_session(rng, line, 32, True, exp, scale=2500))
+
+    # third batch: echo freeze set and cleared in mid-traffic on five lines
+    # at once, alone and together with the freeze bit. Line 4 starts with
+    # both bits set, after its EC has adapted in the batch above. Every
+    # clear leaves ECHO_CLEAR_PASSES adapting passes or more.
+    echo = CTRL_ENABLE | CTRL_CAP64 | CTRL_ECHO_FREEZE
+    both = echo | CTRL_FREEZE
+    plain = CTRL_ENABLE | CTRL_CAP64
+    echo_batch = len(run.sessions)
+    session = random_session(rng, 0, 36, True, exp_word(3, 2, 1, 3), scale=2500,
+                             events=[(8, CTRL_BASE + 0, echo), (20, CTRL_BASE + 0, plain), (28, CTRL_BASE + 0, echo)])
+    run.add(session)
+    session = realistic(rng, 1, 36, False, exp_word(6, 6, 6, 7), default_channel(rng, False),
+                        events=[(12, CTRL_BASE + 1, CTRL_ENABLE | CTRL_ECHO_FREEZE), (24, CTRL_BASE + 1, CTRL_ENABLE)])
+    run.add(session)
+    session = random_session(rng, 2, 36, True, exp_word(2, 3, 1, 2), scale=2500,
+                             events=[(8, CTRL_BASE + 2, echo), (16, CTRL_BASE + 2, both), (24, CTRL_BASE + 2, echo),
+                                     (28, CTRL_BASE + 2, plain)])
+    run.add(session)
+    session = random_session(rng, 3, 36, True, exp_word(1, 2, 2, 3), scale=2500,
+                             events=[(8, CTRL_BASE + 3, both), (16, CTRL_BASE + 3, plain | CTRL_FREEZE),
+                                     (24, CTRL_BASE + 3, plain)])
+    run.add(session)
+    session = random_session(rng, 4, 36, True, exp_word(2, 1, 1, 2), scale=2500,
+                             events=[(6, CTRL_BASE + 4, echo), (16, CTRL_BASE + 4, plain)])
+    session.ctrl |= CTRL_FREEZE | CTRL_ECHO_FREEZE
+    run.add(session)
+
     run.parameters[0] = 6       # sessions in the first batch
+    run.parameters[1] = echo_batch  # first session of the third batch
     run.each = list(range(6, 12))
     run.each_required = CORE_VARIANTS + ["update_truncates", "output_truncates", "fb_previous_enters_d1",
                                          "ec_error_rail_swapped"]
@@ -289,7 +318,7 @@ def build_adapt(rng):
         "exponents_rx_swapped", "exponents_ec_dfe_swapped",
         "freeze_ignored", "update_from_new_entry", "events_late", "slicer_threshold_down",
         "constellation_ignored", "ec_error_rail_swapped",
-    ]
+    ] + ECHO_VARIANTS + ["echo_freeze_cancels_freeze"]
     return run
 
 
@@ -471,6 +500,24 @@ def build_registers(rng, lanes=6):
         frame(OP_WRITE, CTRL_BASE + line, 0)
         frame(OP_WRITE, EXP_BASE + line, 0)
 
+    # echo freeze bit alone, with every other bit, and on a line in service
+    frame(OP_WRITE, CTRL_BASE + 5, CTRL_ECHO_FREEZE)
+    frame(OP_READ, CTRL_BASE + 5)
+    frame(OP_WRITE, CTRL_BASE + 5, 0xFFF6)
+    frame(OP_READ, CTRL_BASE + 5)
+    frame(OP_WRITE, CTRL_BASE + 5, 0xFFFF)
+    frame(OP_READ, CTRL_BASE + 5)
+    registers.in_service[5] = True
+    frame(OP_READ, STAT_BASE + 5, expect=(OP_READ << 6, STAT_IN_SERVICE, STATUS_DONE, 0), mask=0xFFFF, poll=True)
+    frame(OP_WRITE, CTRL_BASE + 5, 0x0009)
+    frame(OP_READ, CTRL_BASE + 5)
+    frame(OP_WRITE, CTRL_BASE + 5, 0xFFFE)
+    registers.in_service[5] = False
+    frame(OP_READ, STAT_BASE + 5, expect=(OP_READ << 6, 0, STATUS_DONE, 0), mask=0xFFFF, poll=True)
+    frame(OP_READ, CTRL_BASE + 5)
+    frame(OP_WRITE, CTRL_BASE + 5, 0)
+    frame(OP_READ, CTRL_BASE + 5)
+
     # transmit coefficients refused while a line is enabled
     frame(OP_WRITE, CTRL_BASE + 4, CTRL_ENABLE)
     frame(OP_WRITE, TXI_BASE + 7, 0x2222)
@@ -607,7 +654,9 @@ def build_review(rng):
 # the passes at whose grants they are performed
 GRANT_EDGES = ("G-1", "G", "G+1")
 GRANT_PASSES = (4, 12)
-CONSTELLATION_GRANT_PASSES = (17, 21)
+CONSTELLATION_GRANT_PASSES = (16, 19)
+ECHO_GRANT_PASSES = (25, 31)
+GRANT_SESSION_PASSES = 40
 
 
 def build_grant_edge(rng):
@@ -616,19 +665,24 @@ def build_grant_edge(rng):
     exp = exp_word(5, 5, 5, 5)
     first, second = GRANT_PASSES
     narrow, wide = CONSTELLATION_GRANT_PASSES
+    third, fourth = ECHO_GRANT_PASSES
 
     # A write at G+1 applies from the pass after the one granted. Uniform
     # full-scale samples keep the adaptation chaotic, so a write taken one
     # pass off changes later decisions. The constellation changes while the
-    # line adapts, where a slip reaches the later passes.
+    # line adapts, where a slip reaches the later passes. The echo freeze is
+    # cleared eight passes or more before the session ends, so that the
+    # echo canceller is seen to adapt again.
     for edge in range(len(GRANT_EDGES)):
         later = 1 if edge == 2 else 0
         events = [(first + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64 | CTRL_FREEZE),
                   (second + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64),
                   (narrow + later, CTRL_BASE + line, CTRL_ENABLE),
-                  (wide + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64)]
+                  (wide + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64),
+                  (third + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64 | CTRL_ECHO_FREEZE),
+                  (fourth + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64)]
         run.parameters[edge] = edge
-        run.add(random_session(rng, line, 24, True, exp, events=events))
+        run.add(random_session(rng, line, GRANT_SESSION_PASSES, True, exp, events=events))
     for edge in range(len(GRANT_EDGES)):
         later = 1 if edge == 2 else 0
         events = [(first + later, EXP_BASE + line, exp_word(5, 5, 3, 5)),
@@ -636,7 +690,7 @@ def build_grant_edge(rng):
         run.parameters[3 + edge] = edge
         run.add(random_session(rng, line, 24, True, exp, events=events))
     run.parameters[7] = 133     # sample period in cycles
-    run.required = CORE_VARIANTS + ["freeze_ignored", "constellation_ignored", "events_late"]
+    run.required = CORE_VARIANTS + ["freeze_ignored", "constellation_ignored", "events_late"] + ECHO_VARIANTS
     return run
 
 
@@ -812,6 +866,50 @@ class TxNoSaturation(Line):
         return samples
 
 
+def echo_freeze_holds(held):
+    """Echo freeze holds the sections in `held` instead of ECI and ECQ."""
+    class EchoFreezeHolds(Line):
+        def run_pass(self, older, newer, symbol, config):
+            if config.freeze or not config.echo_freeze:
+                return Line.run_pass(self, older, newer, symbol, config)
+            kept = {index: list(self.coefficients[index]) for index in held}
+            result = Line.run_pass(self, older, newer, symbol, replace(config, echo_freeze=False))
+            for index, coefficients in kept.items():
+                self.coefficients[index] = coefficients
+            return result
+    return EchoFreezeHolds
+
+
+class EchoFreezeCancelsFreeze(Line):
+    """With both bits set, only the echo canceller holds."""
+    def run_pass(self, older, newer, symbol, config):
+        if config.echo_freeze:
+            config = replace(config, freeze=False)
+        return Line.run_pass(self, older, newer, symbol, config)
+
+
+def echo_freeze_schedule(session):
+    """The echo freeze bit as each pass of the session takes it."""
+    config = LineConfig.from_registers(session.ctrl, session.exp)
+    events = sorted(session.events)
+    schedule = []
+    for number in range(len(session.symbols)):
+        while events and events[0][0] <= number:
+            _, address, data = events.pop(0)
+            config.apply_write(address, data)
+        schedule.append(config.echo_freeze)
+    return schedule
+
+
+def echo_freeze_shifted(schedule, lead):
+    """Each pass takes the echo freeze bit of the pass `lead` after it."""
+    class EchoFreezeShifted(Line):
+        def run_pass(self, older, newer, symbol, config):
+            taken = schedule[clip(self.passes + lead, 0, len(schedule) - 1)]
+            return Line.run_pass(self, older, newer, symbol, replace(config, echo_freeze=taken))
+    return EchoFreezeShifted
+
+
 class UpdateFromNew(Line):
     """The update multiplies the error by the entry the tap receives."""
     def update_entry(self, old_entry, new_entry):
@@ -848,6 +946,14 @@ def build_variants():
         "constellation_ignored": (Line, {"constellation": True}),
         "events_late": (Line, {"events_late": True}),
         "tx_ignores_set": (Line, {"tx_set": 0}),
+        "echo_freeze_ignored": (echo_freeze_holds(()), {}),
+        "echo_freeze_holds_all": (echo_freeze_holds(range(len(SECTIONS))), {}),
+        "echo_freeze_holds_rx": (echo_freeze_holds((RXI, RXQ)), {}),
+        "echo_freeze_holds_fb": (echo_freeze_holds((FBI, FBQ)), {}),
+        "echo_freeze_holds_eci": (echo_freeze_holds((ECI,)), {}),
+        "echo_freeze_cancels_freeze": (EchoFreezeCancelsFreeze, {}),
+        "echo_freeze_early": (Line, {"echo_freeze_lead": 1}),
+        "echo_freeze_late": (Line, {"echo_freeze_lead": -1}),
     }
     for delay in range(8):
         variants["fb_pair_missing_%d" % delay] = (fb_pair_missing(delay), {})
@@ -857,6 +963,8 @@ def build_variants():
 CORE_VARIANTS = ["serial_lms", "ec_error_not_negated", "rx_taps_swapped", "ec_previous_symbol", "tx_truncates",
                  "tx_phase_reversed", "tx_q_sign", "start_coefficient_swapped", "align_shift_7", "align_shift_9",
                  "update_from_new_entry"]
+ECHO_VARIANTS = ["echo_freeze_ignored", "echo_freeze_holds_all", "echo_freeze_holds_rx", "echo_freeze_holds_fb",
+                 "echo_freeze_holds_eci", "echo_freeze_early", "echo_freeze_late"]
 ARITHMETIC_VARIANTS = ["update_truncates", "output_truncates", "no_step_saturation", "coefficient_wraps",
                        "fb_previous_enters_d1"]
 
@@ -865,6 +973,8 @@ def simulate(session, line_class=Line, options=None):
     options = options or {}
     tx_set = options.get("tx_set", session.tx_set)
     coefficients = COEFFICIENT_SETS[tx_set]
+    if "echo_freeze_lead" in options:
+        line_class = echo_freeze_shifted(echo_freeze_schedule(session), options["echo_freeze_lead"])
     variant = session
     if "exponents" in options or "freeze" in options or "constellation" in options or "events_late" in options:
         variant = replace(session, events=list(session.events))
@@ -1011,6 +1121,35 @@ def register_name(address):
     return "EXP(%d)" % (address - EXP_BASE)
 
 
+# An echo freeze clear is followed by this many passes that adapt, at the
+# least, so that the echo canceller is seen to adapt again.
+ECHO_CLEAR_PASSES = 8
+
+
+def echo_clears(run):
+    """(session, pass of the clear, adapting passes from it to the end) for
+    each CTRL write that clears the echo freeze bit."""
+    rows = []
+    for index, session in enumerate(run.sessions):
+        config = LineConfig.from_registers(session.ctrl, session.exp)
+        events = sorted(session.events)
+        clear_from = None
+        adapting = 0
+        for number in range(len(session.symbols)):
+            while events and events[0][0] <= number:
+                _, address, data = events.pop(0)
+                if address < EXP_BASE and config.echo_freeze and not data & CTRL_ECHO_FREEZE:
+                    if clear_from is not None:
+                        rows.append((index, clear_from, adapting))
+                    clear_from, adapting = number, 0
+                config.apply_write(address, data)
+            if clear_from is not None and not config.freeze:
+                adapting += 1
+        if clear_from is not None:
+            rows.append((index, clear_from, adapting))
+    return rows
+
+
 def grant_neighbours(run, results):
     """For each timed write of the grant_edge run, the first decision that
     changes when the write applies one pass earlier and one pass later, and
@@ -1059,6 +1198,12 @@ def main():
             review = run
         words, results = encode(run, arguments.lanes)
         write_hex(out / ("%s.hex" % name), words, name)
+        for index, number, adapting in echo_clears(run):
+            print("  session %d clears the echo freeze from pass %d, %d adapting passes to its end"
+                  % (index, number, adapting))
+            if adapting < ECHO_CLEAR_PASSES:
+                raise SystemExit("%s: session %d clears the echo freeze from pass %d with %d adapting passes after it, "
+                                 "fewer than %d" % (name, index, number, adapting, ECHO_CLEAR_PASSES))
         detected, gaps = ([], []) if arguments.quick else strength(run, results, variants)
         missing = [variant for variant in run.required if variant not in detected] + gaps
         summary.append((name, len(words), sum(len(session.symbols) for session in run.sessions), detected))
@@ -1116,10 +1261,10 @@ def write_readme(out, summary, variants, evidence, review, grant, neighbours):
         "``python3 model/gen_cases.py`` from the repository root to write them again.",
         "The seeds are fixed, so the output is the same on every run.",
         "",
-        "These are release 1.1.1's vectors. Release 1.2's are written by the",
-        "patched model and generator (``eco/model.patch``, ``eco/bench.patch``)",
-        "into ``build/kadina_cap_eco/src/tests/cases`` by ``make eco-src`` and are",
-        "not committed; the patched generator adds the echo freeze sessions.",
+        "These are release 1.2's vectors, written by the patched model and",
+        "generator (``eco/model.patch``, ``eco/bench.patch``) into",
+        "``build/kadina_cap_eco/src/tests/cases`` by ``make eco-src``. They are not",
+        "committed; release 1.1.1's are, in ``tests/cases``.",
         "",
         "1. Format",
         "=========",
@@ -1136,6 +1281,14 @@ def write_readme(out, summary, variants, evidence, review, grant, neighbours):
         "``registers`` run ends with the sessions of ``txcoef.hex``, and its",
         "``one_line`` run ends with those of ``grant_edge.hex``.",
         "",
+        "The echo freeze bit (CTRL bit 3) is set and cleared in mid-traffic by the",
+        "last five sessions of ``adapt.hex``, which run on lines 0 to 4 at once, alone",
+        "and together with the freeze bit. Line 4 starts with both bits set, after",
+        "its echo canceller has adapted in the batch before. The ``grant_edge``",
+        "sessions write the bit around a grant (section 4), and the ring script of",
+        "the ``registers`` run reads it back. The ``core_reset`` run checks that",
+        "a core reset clears it, and every run reads the metal revision in INFO.",
+        "",
         "The ring script of the ``registers`` run also covers the register MBIST.",
         "One memory test runs with no line enabled. While it runs, a second start",
         "and a CTRL write that sets the enable bit are refused and other writes are",
@@ -1149,7 +1302,9 @@ def write_readme(out, summary, variants, evidence, review, grant, neighbours):
         "The generator runs every session again through faulty versions of the model",
         "and requires that the decisions or transmit samples change for the variants",
         "that each run is meant to catch. The next table gives the runs, their size",
-        "and the variants that their vectors expose.",
+        "and the variants that their vectors expose. The ``echo_freeze`` variants",
+        "ignore CTRL bit 3, hold other sections than ECI and ECQ while it is set,",
+        "let it cancel bit 2, or take it one pass early or late.",
         "",
         ".. list-table::",
         "   :header-rows: 1",
@@ -1241,13 +1396,14 @@ def write_readme(out, summary, variants, evidence, review, grant, neighbours):
         "places receive sample 2n+1 of the pass from the edge that performs the",
         "write and fails the run if the write is not performed exactly there.",
         "",
-        "The first three sessions set the freeze bit of CTRL(3) around the grant",
-        "of pass %d and clear it around the grant of pass %d, then clear the" % GRANT_PASSES,
-        "constellation bit (CAP-16) around the grant of pass %d and set it again" % CONSTELLATION_GRANT_PASSES[0],
-        "around the grant of pass %d. The last three change the EC exponent of" % CONSTELLATION_GRANT_PASSES[1],
-        "EXP(3) around the grant of pass %d and the RX-I exponent around the grant" % GRANT_PASSES[0],
-        "of pass %d. The run parameters are listed in the next table, by their" % GRANT_PASSES[1],
-        "word in the file.",
+        "The first three sessions, of %d passes, set the freeze bit of CTRL(3)" % GRANT_SESSION_PASSES,
+        "around the grant of pass %d and clear it around the grant of pass %d," % GRANT_PASSES,
+        "clear the constellation bit (CAP-16) around the grant of pass %d and set" % CONSTELLATION_GRANT_PASSES[0],
+        "it again around the grant of pass %d, then set the echo freeze bit around" % CONSTELLATION_GRANT_PASSES[1],
+        "the grant of pass %d and clear it around the grant of pass %d. The last" % ECHO_GRANT_PASSES,
+        "three change the EC exponent of EXP(3) around the grant of pass %d and" % GRANT_PASSES[0],
+        "the RX-I exponent around the grant of pass %d. The run parameters are" % GRANT_PASSES[1],
+        "listed in the next table, by their word in the file.",
         "",
         ".. list-table::",
         "   :header-rows: 1",
diff --git a/tb/decision_latency_check.sv b/tb/decision_latency_check.sv
index f6a0395..b1d99aa 100644
--- a/tb/decision_latency_check.sv
+++ b/tb/decision_latency_check.sv
@@ -31,11 +31,6 @@ module decision_latency_check;
   ) else kadina_cap_tb.fail($sformatf("decision latency: a last accumulate has no pass_done within %0d edges",
                                       BOUND));
 
-  // RTL's assertion, off for the bench's reset case
-  always @(kadina_cap_tb.latency_reset_case)
-    if (kadina_cap_tb.latency_reset_case) $assertoff(0, kadina_cap_tb.dut.decision_latency);
-    else $asserton(0, kadina_cap_tb.dut.decision_latency);
-
   // ==========================================================================
   // Counts
   // ==========================================================================
diff --git a/tb/kadina_cap_tb.sv b/tb/kadina_cap_tb.sv
index c80a3f8..8c434e7 100644
--- a/tb/kadina_cap_tb.sv
+++ b/tb/kadina_cap_tb.sv
@@ -47,6 +47,9 @@ module kadina_cap_tb;
   localparam int TXI  = 8'h20;
   localparam int TXQ  = 8'h38;
 
+  localparam logic [15:0] CTRL_ECHO_FREEZE = 16'h0008;
+  localparam int          METAL_REVISION   = 1;
+
   localparam logic [15:0] FLAG_DEC_OVERFLOW = 16'h0100;
   localparam logic [15:0] FLAG_TX_UNDERRUN  = 16'h0200;
   localparam logic [15:0] FLAG_SYM_DROP     = 16'h0400;
@@ -371,11 +374,9 @@ module kadina_cap_tb;
 
   // Decision latency. Sign-off's bench, which also runs on netlists, may not
   // reach inside the DUT, so the four-state runs bind a checker of their own
-  // into this bench (tb/decision_latency_check.sv). It sets latency_checker,
-  // keeps the counts, and switches off the RTL's decision_latency assertion
-  // while latency_reset_case is set.
+  // into this bench (tb/decision_latency_check.sv). It sets latency_checker
+  // and keeps the counts.
   bit latency_checker;
-  bit latency_reset_case;
   int latency_checked;
   int latency_cut;
 
@@ -437,7 +438,7 @@ module kadina_cap_tb;
 
   task automatic load_vectors(input string name);
     string path;
-    path = $sformatf("tests/cases/%0s.hex", name);
+    path = $sformatf("build/kadina_cap_eco/src/tests/cases/%0s.hex", name);
     for (int address = 0; address < MEMORY_WORDS; address++) vec[address] = 16'h0000;
     $readmemh(path, vec);
     if (vec[0] !== 16'hCA90 || vec[1] !== 16'h0001) begin
@@ -1093,13 +1094,17 @@ module kadina_cap_tb;
     fail($sformatf("line %0d does not come into service", line));
   endtask
 
+  function automatic logic [15:0] info_word();
+    return {8'h00, 4'(METAL_REVISION), 4'(lanes)};
+  endfunction
+
   task automatic read_lanes();
     logic [15:0] data;
     int blocks [6];
     ring_read(INFO, data);
     lanes = int'(data[3:0]);
-    if (data[15:4] !== 12'h000 || lanes < 4 || lanes > 8)
-      fail($sformatf("INFO reads %04h, not a lane count from 4 to 8", data));
+    if (data[15:4] !== 12'(METAL_REVISION) || lanes < 4 || lanes > 8)
+      fail($sformatf("INFO reads %04h, not metal revision %0d and a lane count from 4 to 8", data, METAL_REVISION));
     if (lanes < 4) lanes = 4;
     blocks = '{32, 32, 24, 24, 16, 16};
     slots = 0;
@@ -1884,9 +1889,10 @@ module kadina_cap_tb;
     wait_decisions(3, 8);
     check_test_gone();
 
-    // held write: line 5 enabled by the last of an odd number of transfers
+    // held write: line 5 enabled, with its echo freeze bit set, by the last of
+    // an odd number of transfers
     ring_write(EXP + 5, 16'h4321);
-    odd_transfers_ending(CTRL + 5, 16'h0001);
+    odd_transfers_ending(CTRL + 5, 16'h0001 | CTRL_ECHO_FREEZE);
     poll_register(STAT + 5, 16'h0001, 16'h0003);
 
     // reset in the middle of a write frame that would enable line 4
@@ -1963,7 +1969,7 @@ module kadina_cap_tb;
     ring_wait_answer(answered, 100, got);
     {head, address, data, status} = {answer_bytes[0], answer_bytes[1], answer_bytes[2], answer_bytes[3], answer_bytes[4]};
     frames_checked++;
-    if (!got || status !== STATUS_DONE || address !== 8'(INFO) || data !== 16'(lanes))
+    if (!got || status !== STATUS_DONE || address !== 8'(INFO) || data !== info_word())
       fail($sformatf("read of INFO right after the core reset answered %0d: %02h %02h %04h status %02h", got, head,
                      address, data, status));
     if (got) transfers++;
@@ -1996,9 +2002,13 @@ module kadina_cap_tb;
     session_finish(0);
     session_finish(1);
 
+    // Line 4 holds CTRL bits 1 to 3 when the second reset falls.
+    ring_write(CTRL + 4, 16'h000E);
+    expect_register(CTRL + 4, 16'h000E);
+
     // second reset while the bridge carries a write, after an odd number of
-    // transfers that ends with line 3 enabled
-    odd_transfers_ending(CTRL + 3, 16'h0001);
+    // transfers that ends with line 3 enabled, with its echo freeze bit set
+    odd_transfers_ending(CTRL + 3, 16'h0001 | CTRL_ECHO_FREEZE);
     poll_register(STAT + 3, 16'h0001, 16'h0003);
     ring_acquire();
     bytes[0] = OP_WRITE;
@@ -2019,7 +2029,7 @@ module kadina_cap_tb;
     rst_n = 1'b1;
     wait_cycles(4);
     repeat (5) @(posedge ring_clk);
-    expect_register(INFO, 16'(lanes));
+    expect_register(INFO, info_word());
     wait_cycles(600);
     for (int line = 0; line < LINES; line++) begin
       expect_register(CTRL + line, 16'h0000);
@@ -2030,7 +2040,7 @@ module kadina_cap_tb;
     reset_races(96);
     reset_after_transfer();
     reset_under_samples();
-    reset_before_decision(2);
+    reset_across_pass(2);
   endtask
 
   // An access that rst_n cuts before the core can take its request is never
@@ -2066,7 +2076,7 @@ module kadina_cap_tb;
         rst_n = 1'b1;
         repeat (3 + round % 2) @(posedge ring_clk);
         ring_read(INFO, value);
-        if (value !== 16'(lanes)) fail($sformatf("INFO reads %04h after core reset %0d of the races", value, round));
+        if (value !== info_word()) fail($sformatf("INFO reads %04h after core reset %0d of the races", value, round));
       end
 
       ring_acquire();
@@ -2095,7 +2105,7 @@ module kadina_cap_tb;
     check_outputs_low = 0;
     rst_n = 1'b1;
     repeat (6) @(posedge ring_clk);
-    expect_register(INFO, 16'(lanes));
+    expect_register(INFO, info_word());
   endtask
 
   // A symbol taken at the edge before a core reset is lost with the FIFO and
@@ -2171,65 +2181,137 @@ module kadina_cap_tb;
     for (int line = 0; line < LINES; line++) expect_register(STAT + line, 16'h0000);
   endtask
 
-  // A core reset falls one edge after the last accumulate of a pass, before
-  // its pass_done, so the pass never decides. The edge of the last
-  // accumulate follows from the constants of the cut restarts.
-  //
-  // The RTL's decision_latency assertion has no reset term and is off for
-  // this case alone. The bound checker switches off that one assertion.
-  // Without it the bench can name no more than the DUT, so it switches off
-  // the DUT's assertions; Verilator would switch off every assertion
-  // whatever scope it was given.
-  task automatic reset_before_decision(input int line);
+  // Core reset sweep
+  localparam int SAMPLE_SPACING = 19;
+  localparam int SWEEP_LAST     = DECISION_DELAY + 3;
+
+  // One pass of a lone line with CTRL = 0x0003. Sample 2n is taken at edge
+  // r - 19 and sample 2n+1 at edge r, so the pass is granted at G = r + 2.
+  // rst_n falls midway between edges G + offset and G + offset + 1 and stays
+  // low for RESET_LEAST_NS, or never for a negative offset. Gives G and the
+  // edge at which the decision left the port, or -1.
+  task automatic lone_pass(input int line, input int offset, output longint granted, output longint decided);
     longint sent;
-    longint accumulated;
-    int     cut;
-    int     decided;
-    @(negedge clk);
-    raw[line]       = 1;
-    manual_rx[line] = 1;
-    ring_write(CTRL + line, 16'h0001);
+    longint stop_at;
+    int     seen;
+    ring_write(EXP + line, 16'h2468);
+    ring_write(CTRL + line, 16'h0003);
     wait_in_service(line);
     ring_acquire();
+    seen    = raw_count[line];
+    decided = -1;
 
-    // two samples, sent after the next two edges
+    // samples 2n and 2n+1
     @(negedge clk);
     rx_valid_next[line]  = 1'b1;
     rx_sample_next[line] = 14'(300);
+    sent = cycle;
     @(negedge clk);
+    rx_valid_next[line] = 1'b0;
+    while (cycle < sent + SAMPLE_SPACING) @(negedge clk);
+    rx_valid_next[line]  = 1'b1;
     rx_sample_next[line] = 14'(1800);
     sent = cycle;
     @(negedge clk);
     rx_valid_next[line] = 1'b0;
+    granted = sent + GRANT_DELAY;
 
-    // reset 1.3 ns after the edge that follows the last accumulate
-    accumulated = sent + GRANT_DELAY + DECISION_DELAY - 1 - DECISION_BOUND;
-    while (cycle < accumulated + 1) @(negedge clk);
-    latency_reset_case = 1'b1;
-    if (!latency_checker) $assertoff(0, dut);
-    cut     = latency_cut;
-    decided = raw_count[line];
-    @(posedge clk);
-    #1.3;
-    rst_n = 1'b0;
-    check_outputs_low = 1;
-    #(RESET_LEAST_NS);
-    check_outputs_low = 0;
-    rst_n = 1'b1;
-    repeat (6) @(posedge ring_clk);
-    if (!latency_checker) $asserton(0, dut);
-    latency_reset_case = 1'b0;
+    // to the falling clk edge after edge G + offset
+    stop_at = offset < 0 ? granted + SWEEP_LAST + 1 : granted + offset + 1;
+    while (cycle < stop_at) begin
+      @(negedge clk);
+      if (decided < 0 && raw_count[line] != seen) decided = cycle - 1;
+    end
+
+    if (offset >= 0) begin
+      rst_n = 1'b0;
+      check_outputs_low = 1;
+      #(RESET_LEAST_NS);
+      check_outputs_low = 0;
+      rst_n = 1'b1;
+      repeat (6) @(posedge ring_clk);
+    end
     ring_release();
+  endtask
+
+  // A core reset cuts a lone line's pass after each edge from its grant to
+  // past its decision, with every assertion on. The decision enters the
+  // FIFO's output register at G + 47 and leaves the port at G + 48
+  // (DECISION_DELAY), so it must leave exactly when rst_n falls after edge
+  // G + 48. At G + 47 it is lost with the FIFO. The sweep rests on these
+  // edges, so an uncut pass checks them first and stops the run if they do
+  // not hold.
+  task automatic reset_across_pass(input int line);
+    longint granted;
+    longint decided;
+    int     seen;
+    int     cut;
+    int     kept;
+    int     cuts;
+    int     accumulate;
+    @(negedge clk);
+    raw[line]       = 1;
+    manual_rx[line] = 1;
+
+    // edges of an uncut pass
+    lone_pass(line, -1, granted, decided);
+    $display("reset sweep: line %0d granted at edge %0d (G), decision at G + %0d", line, granted, decided - granted);
+    if (decided != granted + DECISION_DELAY) begin
+      fail($sformatf("reset sweep: the uncut pass of line %0d decided at edge %0d (-1 for none), not at G + %0d = %0d",
+                     line, decided, DECISION_DELAY, granted + DECISION_DELAY));
+      finish_bench();
+    end
+    ring_write(CTRL + line, 16'h0000);
+    poll_register(STAT + line, 16'h0000, 16'h0003);
+
+    // The bound checker sees the last accumulate at edge G + 43 and
+    // pass_done DECISION_BOUND edges later. It counts a cut pass for a
+    // reset that falls between the two.
+    accumulate = DECISION_DELAY - 1 - DECISION_BOUND;
+    kept = 0;
+    cuts = 0;
+    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
+      bit expected;
+      bit counted;
+      seen = raw_count[line];
+      cut  = latency_cut;
+      lone_pass(line, offset, granted, decided);
+      expect_register(CTRL + line, 16'h0000);
+      expect_register(EXP + line, 16'h0000);
+      expect_register(STAT + line, 16'h0000);
 
-    $display("decision latency: core reset 1.3 ns after edge %0d, one after the last accumulate of line %0d at %0d",
-             accumulated + 1, line, accumulated);
-    if (latency_checker && latency_cut != cut + 1)
-      fail("decision latency: the core reset did not cut a pass between its last accumulate and pass_done");
-    if (raw_count[line] != decided) fail($sformatf("line %0d decided the pass that the core reset cut", line));
+      expected = offset >= DECISION_DELAY;
+      if (raw_count[line] - seen != int'(expected))
+        fail($sformatf("reset sweep: rst_n fell after edge G + %0d, and %0d decisions of line %0d left, not %0d",
+                       offset, raw_count[line] - seen, line, expected));
+      else if (expected && decided != granted + DECISION_DELAY)
+        fail($sformatf("reset sweep: rst_n fell after edge G + %0d, and line %0d decided at G + %0d", offset, line,
+                       decided - granted));
+      kept += raw_count[line] - seen;
+
+      counted = offset >= accumulate && offset < accumulate + DECISION_BOUND;
+      if (latency_checker && latency_cut - cut != int'(counted))
+        fail($sformatf("decision latency: rst_n fell after edge G + %0d, and the checker counted %0d cut passes, not %0d",
+                       offset, latency_cut - cut, counted));
+      cuts += latency_cut - cut;
+    end
+    $display("reset sweep: %0d core resets after edges G + 0 to G + %0d, %0d decisions kept (from G + %0d)",
+             SWEEP_LAST + 1, SWEEP_LAST, kept, DECISION_DELAY);
+    if (latency_checker)
+      $display("decision latency: %0d passes cut by resets after edges G + %0d to G + %0d", cuts, accumulate,
+               accumulate + DECISION_BOUND - 1);
+
+    // usable again
+    lone_pass(line, -1, granted, decided);
+    if (decided != granted + DECISION_DELAY)
+      fail($sformatf("reset sweep: line %0d decided at edge %0d (-1 for none) after the sweep, not at G + %0d = %0d",
+                     line, decided, DECISION_DELAY, granted + DECISION_DELAY));
+    ring_write(CTRL + line, 16'h0000);
+    poll_register(STAT + line, 16'h0000, 16'h0003);
+    ring_write(EXP + line, 16'h0000);
     @(negedge clk);
     raw[line]       = 0;
     manual_rx[line] = 0;
-    expect_register(STAT + line, 16'h0000);
   endtask
 
   // ==========================================================================
@@ -2359,7 +2441,10 @@ module kadina_cap_tb;
 
     // The pause outlasts the six lines' queue for the lanes, so every line of
     // the second batch flushes the samples of every other symbol.
-    run_sessions(word(8), word(2) - word(8), 0, 600);
+    run_sessions(word(8), word(9) - word(8), 0, 600);
+
+    // echo freeze set and cleared in mid-traffic
+    run_sessions(word(9), word(2) - word(9), 0);
   endtask
 
   task automatic report_feedback(input int index);
@@ -2851,7 +2936,7 @@ module kadina_cap_tb;
           break;
         end
         if ((expect_word & 16'h2000) != 0) begin
-          match = got && out_status == STATUS_DONE && out_data[15:4] == 12'h000 && int'(out_data[3:0]) == lanes;
+          match = got && out_status == STATUS_DONE && out_data == info_word();
         end else begin
           match = got && out_head == 8'(expect_word) && out_status == vec[base + 5][7:0]
                   && out_address == address && (out_data & mask) == (vec[base + 6] & mask);
@@ -3336,7 +3421,7 @@ module kadina_cap_tb;
     string text;
     if (address < EXP) begin
       text = $sformatf("CTRL(%0d)", address - CTRL);
-      for (int bit_index = 1; bit_index <= 2; bit_index++)
+      for (int bit_index = 1; bit_index <= 3; bit_index++)
         if (previous[bit_index] != data[bit_index])
           text = {text, $sformatf(" bit %0d %0s", bit_index, data[bit_index] ? "set" : "cleared")};
       return text;
