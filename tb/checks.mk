# ============================================================================
# checks.mk  Unit, reset and latency benches outside sign-off
# ============================================================================

BENCH_DIR       := build/bench
bench_run        = $(call sim_check,$(1)) +period_ns=$(PERIOD_NS)
RESET_FAULT_DIR := $(BENCH_DIR)/reset_x_fault
RESET_FAULT_SEDS := tests/cases/reset_x_fault.sed tests/cases/reset_x_bist_fault.sed

# Checks bound into the testbench by the four-state runs. They reach inside
# the DUT, which sign-off's bench may not do, as it also runs on netlists.
BENCH_PROBES := tb/decision_latency_check.sv

# A bench passes when its last line is BENCH PASS.
bench_passed = tail -1 $(1) | grep -qx "BENCH PASS"
bench_failed = tail -1 $(1) | grep -q "^BENCH FAIL"

.PHONY: bridge bridge-fault reset-x reset-x-fault latency latency-fault decision-latency-fault bridge-unfixed \
        review-unfixed tx-timing-unfixed

# ----------------------------------------------------------------------------
# Ring bridge
# ----------------------------------------------------------------------------
bridge: $(RTL) tb/bridge_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(call bench_run,bridge_tb) -f $(SIM_FILES) tb/bridge_tb.sv > $(BENCH_DIR)/bridge.log 2>&1; \
	  grep -m 10 "BENCH ERROR" $(BENCH_DIR)/bridge.log; tail -2 $(BENCH_DIR)/bridge.log; \
	  $(call bench_passed,$(BENCH_DIR)/bridge.log)

# Each side blind to the other's reset must fail.
bridge-fault: $(RTL) tb/bridge_tb.sv
	@mkdir -p $(BENCH_DIR)
	@for side in ring core; do \
	  $(call bench_run,bridge_tb) -f $(SIM_FILES) tb/bridge_tb.sv +blind=$$side \
	    > $(BENCH_DIR)/bridge_blind_$$side.log 2>&1; \
	  grep -m 2 "BENCH ERROR" $(BENCH_DIR)/bridge_blind_$$side.log; \
	  $(call bench_failed,$(BENCH_DIR)/bridge_blind_$$side.log) \
	    || { echo "bridge-fault: a node blind to the $$side reset passed"; exit 1; }; \
	done
	@echo "bridge-fault: both blind bridges fail, as they must"

# ----------------------------------------------------------------------------
# Control outputs through reset
# ----------------------------------------------------------------------------
reset-x: $(RTL) tb/reset_x_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(call bench_run,reset_x_tb) -f $(SIM_FILES) tb/reset_x_tb.sv > $(BENCH_DIR)/reset_x.log 2>&1; \
	  grep -m 10 "BENCH ERROR" $(BENCH_DIR)/reset_x.log; tail -2 $(BENCH_DIR)/reset_x.log; \
	  $(call bench_passed,$(BENCH_DIR)/reset_x.log)

# The same bench on copies of the RTL that each fault script changes in
# exactly one line. It passes only if the bench sees an output that is
# unknown after reset or not low during it.
reset-x-fault: $(RTL) tb/reset_x_tb.sv $(RESET_FAULT_SEDS)
	@set -e; for case in $(RESET_FAULT_SEDS); do \
	  dir=$(RESET_FAULT_DIR)/$$(basename $$case .sed); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for file in $(RTL); do sed -f $$case $$file > $$dir/$$file; done; \
	  changed=$$(for file in $(RTL); do diff $$file $$dir/$$file; done | grep -c "^>" || true); \
	  test "$$changed" -eq 1 || { echo "reset-x-fault: $$case changed $$changed lines, not one"; exit 1; }; \
	  sed "s|^rtl/|$$dir/rtl/|" $(SIM_FILES) > $$dir/files.f; \
	  test $$(grep -c "^$$dir/rtl/" $$dir/files.f) -eq $(words $(RTL)) \
	    || { echo "reset-x-fault: the file list does not name every faulty copy"; exit 1; }; \
	  $(call bench_run,reset_x_tb) -f $$dir/files.f tb/reset_x_tb.sv > $$dir/reset_x.log 2>&1 || true; \
	  grep -m 2 "BENCH ERROR" $$dir/reset_x.log || true; tail -2 $$dir/reset_x.log; \
	  { $(call bench_failed,$$dir/reset_x.log) && grep -Eq "checked: ([1-9][0-9]* not low|.*, [1-9][0-9]* unknown after reset)" $$dir/reset_x.log; } \
	    || { echo "reset-x-fault: the bench missed the flop without reset of $$case"; exit 1; }; \
	  echo "reset-x-fault: the flop without reset of $$case is caught, as it must be"; \
	done

# ----------------------------------------------------------------------------
# Decision latency
# ----------------------------------------------------------------------------
LATENCY_RUNS := workload throughput

latency: $(RTL) tb/latency_tb.sv $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@for run in $(LATENCY_RUNS); do \
	  $(call bench_run,latency_tb) -f $(SIM_FILES) tb/latency_tb.sv +test=$$run +bound=4 \
	    > $(BENCH_DIR)/latency_$$run.log 2>&1; \
	  grep -m 10 "BENCH ERROR" $(BENCH_DIR)/latency_$$run.log; \
	  grep "^decision latency" $(BENCH_DIR)/latency_$$run.log; \
	  $(call bench_passed,$(BENCH_DIR)/latency_$$run.log) || { tail -1 $(BENCH_DIR)/latency_$$run.log; exit 1; }; \
	done

# A bound of 3 cycles must fail on the same workload.
latency-fault: $(RTL) tb/latency_tb.sv $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(call bench_run,latency_tb) -f $(SIM_FILES) tb/latency_tb.sv +test=throughput +bound=3 \
	  > $(BENCH_DIR)/latency_bound3.log 2>&1; \
	  tail -1 $(BENCH_DIR)/latency_bound3.log; \
	  tail -1 $(BENCH_DIR)/latency_bound3.log | grep -q "^BENCH FAIL: decision latency of" \
	    || { echo "latency-fault: a bound of 3 cycles passed"; exit 1; }
	@echo "latency-fault: a bound of 3 cycles fails, as it must"

# The bench's decision-latency assertion on a copy of the RTL whose pass_done
# comes one cycle late. The run must fail, and first on that assertion.
LATENCY_FAULT_SED := tests/cases/decision_latency_fault.sed
LATENCY_FAULT_DIR := $(BENCH_DIR)/decision_latency_fault
LATENCY_FAULT_LOG := $(LATENCY_FAULT_DIR)/workload.log

decision-latency-fault: $(RTL) $(BENCH_FILES) $(BENCH_PROBES) $(LATENCY_FAULT_SED)
	@rm -rf $(LATENCY_FAULT_DIR)
	@mkdir -p $(LATENCY_FAULT_DIR)/rtl
	@for file in $(RTL); do sed -f $(LATENCY_FAULT_SED) $$file > $(LATENCY_FAULT_DIR)/$$file; done
	@changed=$$(for file in $(RTL); do diff $$file $(LATENCY_FAULT_DIR)/$$file; done | grep -c "^>" || true); \
	  test "$$changed" -eq 1 || { echo "decision-latency-fault: the fault script changed $$changed lines, not one"; exit 1; }
	@sed "s|^rtl/|$(LATENCY_FAULT_DIR)/rtl/|" $(SIM_FILES) > $(LATENCY_FAULT_DIR)/files.f
	@test $$(grep -c "^$(LATENCY_FAULT_DIR)/rtl/" $(LATENCY_FAULT_DIR)/files.f) -eq $(words $(RTL)) \
	  || { echo "decision-latency-fault: the file list does not name every faulty copy"; exit 1; }
	$(call bench_run,$(BENCH_TOP)) -f $(LATENCY_FAULT_DIR)/files.f $(BENCH_PROBES) +test=workload > $(LATENCY_FAULT_LOG) 2>&1; \
	  grep -m 1 "^BENCH ERROR" $(LATENCY_FAULT_LOG); tail -1 $(LATENCY_FAULT_LOG); \
	  $(call bench_failed,$(LATENCY_FAULT_LOG)) \
	    && grep -m 1 "^BENCH ERROR" $(LATENCY_FAULT_LOG) | grep -q ": decision latency: a last accumulate has no pass_done within " \
	    || { echo "decision-latency-fault: pass_done one cycle late passed, or failed first on another check"; exit 1; }
	@echo "decision-latency-fault: pass_done one cycle late fails the bench's decision-latency assertion first, as it must"

# ----------------------------------------------------------------------------
# Fixes taken back
# ----------------------------------------------------------------------------
# A bench runs on the RTL as it stood before the commit that fixed a fault,
# restored by git, so that later changes elsewhere in the RTL cannot stop it
# from building. The named files must differ from today's. The target passes
# only when the bench then fails in the part written for that fix.
UNFIXED_DIR         := $(BENCH_DIR)/unfixed
BRIDGE_FIX          := 38c22fb
BRIDGE_FIX_FILES    := rtl/cap_ring_node.sv
REVIEW_FIX          := 6b50846
REVIEW_FIX_FILES    := rtl/cap_config.sv rtl/cap_sequencer.sv rtl/kadina_cap.sv
TX_TIMING_FROZEN    := 961bc0b
TX_TIMING_FIX_FILES := rtl/cap_tx_shaper.sv

# $(call unfixed_copy,FOLDER,REVISION,FILES)
# The copy takes the file list of its own revision, and the simulator list's
# other lines (the SRAM model, the cells and the benches) as they are today.
define unfixed_copy
	@rm -rf $(1)
	@mkdir -p $(1)/rtl
	@files="$$(git show $(2):design.json | python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])')"; \
	  test -n "$$files" || { echo "no file list in $(2)"; exit 1; }; \
	  for file in $$files; do git show $(2):$$file > $(1)/$$file || exit 1; done; \
	  { for file in $$files; do echo $(1)/$$file; done; grep -v '^rtl/' $(SIM_FILES); } > $(1)/files.f; \
	  test $$(grep -c "^$(1)/rtl/" $(1)/files.f) -eq $$(echo $$files | wc -w) \
	    || { echo "the file list does not name every copy in $(1)"; exit 1; }
	@for file in $(3); do \
	  ! cmp -s $$file $(1)/$$file || { echo "$$file is the same in $(2)"; exit 1; }; \
	done
endef

# The unit bench of release 1.0.1 connects the configuration as it stood
# before the memory test's ports.
BRIDGE_BENCH_REVISION := c52ab36

bridge-unfixed: $(RTL) tb/bridge_tb.sv
	$(call unfixed_copy,$(UNFIXED_DIR)/bridge,$(BRIDGE_FIX)^,$(BRIDGE_FIX_FILES))
	@git show $(BRIDGE_BENCH_REVISION):tb/bridge_tb.sv > $(UNFIXED_DIR)/bridge/bridge_tb.sv
	$(call bench_run,bridge_tb) -f $(UNFIXED_DIR)/bridge/files.f $(UNFIXED_DIR)/bridge/bridge_tb.sv > $(UNFIXED_DIR)/bridge/bridge.log 2>&1; \
	  grep -m 4 "BENCH ERROR" $(UNFIXED_DIR)/bridge/bridge.log; tail -2 $(UNFIXED_DIR)/bridge/bridge.log; \
	  $(call bench_failed,$(UNFIXED_DIR)/bridge/bridge.log) \
	    && grep -q "^[0-9]* held requests cut by a ring reset: .*, [1-9][0-9]* with another register changed" \
	         $(UNFIXED_DIR)/bridge/bridge.log \
	    || { echo "bridge-unfixed: the ring node from before $(BRIDGE_FIX) passes the held requests"; exit 1; }
	@echo "bridge-unfixed: the ring node from before $(BRIDGE_FIX) fails, as it must"

review-unfixed: $(RTL) $(BENCH_FILES) tests/cases/review.hex
	$(call unfixed_copy,$(UNFIXED_DIR)/review,$(REVIEW_FIX)^,$(REVIEW_FIX_FILES))
	$(call bench_run,$(BENCH_TOP)) -f $(UNFIXED_DIR)/review/files.f +test=review > $(UNFIXED_DIR)/review/review.log 2>&1; \
	  grep "^cut restart\|errors in session" $(UNFIXED_DIR)/review/review.log; tail -1 $(UNFIXED_DIR)/review/review.log; \
	  $(call bench_failed,$(UNFIXED_DIR)/review/review.log) \
	    && grep -q "^cut restarts begin after 0 errors" $(UNFIXED_DIR)/review/review.log \
	    && grep -q "^cut restarts end after [1-9]" $(UNFIXED_DIR)/review/review.log \
	    || { echo "review-unfixed: the RTL from before $(REVIEW_FIX) passes the cut restarts"; exit 1; }
	@echo "review-unfixed: the RTL from before $(REVIEW_FIX) fails the cut restarts, as it must"

# The frozen RTL sends each transmit sample a few cycles after its pass, so
# the tx_timing run must fail, and on the transmit timing alone.
TX_TIMING_LOG := $(UNFIXED_DIR)/tx_timing/tx_timing.log

tx-timing-unfixed: $(RTL) $(BENCH_FILES) tests/cases/workload.hex
	$(call unfixed_copy,$(UNFIXED_DIR)/tx_timing,$(TX_TIMING_FROZEN),$(TX_TIMING_FIX_FILES))
	$(call bench_run,$(BENCH_TOP)) -f $(UNFIXED_DIR)/tx_timing/files.f +test=tx_timing > $(TX_TIMING_LOG) 2>&1; \
	  grep -m 4 "BENCH ERROR" $(TX_TIMING_LOG); grep "^FIGURE tx_timing" $(TX_TIMING_LOG); tail -1 $(TX_TIMING_LOG); \
	  $(call bench_failed,$(TX_TIMING_LOG)) \
	    && grep -q "^BENCH ERROR .*: transmit timing: line [0-5] " $(TX_TIMING_LOG) \
	    && ! grep "^BENCH ERROR" $(TX_TIMING_LOG) | grep -vq ": transmit timing: line [0-5] " \
	    && grep -q "^FIGURE tx_timing_judged [1-9]" $(TX_TIMING_LOG) \
	    || { echo "tx-timing-unfixed: the RTL of $(TX_TIMING_FROZEN) does not fail the transmit timing alone"; exit 1; }
	@echo "tx-timing-unfixed: the RTL of $(TX_TIMING_FROZEN) fails the transmit timing, as it must"
