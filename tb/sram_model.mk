# ============================================================================
# sram_model.mk  SRAM model against the kit's functional model
# ============================================================================

SRAM_MODEL_DIR    := build/sram_model
SRAM_MODEL_TOP    := sram_compare_tb
SRAM_MODEL_BENCH  := tb/sram_compare_tb.sv
SRAM_MODEL_CYCLES := 20000
SRAM_OWN_MODEL    := tb/cap_sram_fault_pkg.sv tb/cap_sram_model.sv
SRAM_KIT_MODEL    := $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                     $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODEL_FAULTS := $(sort $(wildcard tests/cases/sram/*.sed))

sram_model_run = $(subst {top},$(SRAM_MODEL_TOP),$(SIM_SINGLE)) +cycles=$(SRAM_MODEL_CYCLES)

.PHONY: sram-model sram-model-fault sram-model-kit

# ----------------------------------------------------------------------------
# Trace comparison
# ----------------------------------------------------------------------------
# $(call sram_compare,KIT_TRACE,OWN_TRACE) fails on a trace without its end
# line, with lines missing or with fewer cycles than asked, then on any
# cycle whose line differs. The first five differing cycles are printed.
define sram_compare
for trace in $(1) $(2); do \
	  cycles=$$(tail -1 $$trace 2> /dev/null | sed -n 's/^end \([0-9][0-9]*\)$$/\1/p'); \
	  test -n "$$cycles" || { echo "$$trace: no end line, the trace is missing, empty or cut short"; exit 1; }; \
	  lines=$$(wc -l < $$trace); \
	  test "$$lines" -eq $$((cycles + 1)) || { echo "$$trace: $$lines lines, where $$cycles cycles and the end line need $$((cycles + 1))"; exit 1; }; \
	  test "$$cycles" -ge $(SRAM_MODEL_CYCLES) || { echo "$$trace: $$cycles cycles, fewer than $(SRAM_MODEL_CYCLES)"; exit 1; }; \
	done; \
	awk 'NR == FNR { kit[FNR] = $$0; next } \
	     $$0 != kit[FNR] { \
	       split(kit[FNR], other); differ++; \
	       if (differ > 5) next; \
	       if (($$4 $$5 $$6) != (other[4] other[5] other[6])) printf "cycle %s: the inputs differ\n", $$1; \
	       if ($$2 != other[2]) printf "cycle %s: A_DOUT %s, kit %s\n", $$1, $$2, other[2]; \
	       if ($$3 != other[3]) printf "cycle %s: B_DOUT %s, kit %s\n", $$1, $$3, other[3]; \
	     } \
	     END { if (differ) { printf "%d of %d cycles differ\n", differ, FNR - 1; exit 1 } }' $(1) $(2)
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call sram_trace,NAME,MODEL_FILES) runs the bench into NAME.trace. The
# bench is read first, because it gives the kit's files their time unit and
# the FUNCTIONAL macro.
define sram_trace
rm -f $(1).trace; \
	$(sram_model_run) $(SRAM_MODEL_BENCH) $(2) +trace=$(1).trace > $(1).log 2>&1 \
	  || { grep -m 5 -i "error" $(1).log || tail -5 $(1).log; exit 1; }
endef

sram-model-kit: $(SRAM_MODEL_BENCH)
	@for file in $(SRAM_KIT_MODEL); do test -f $$file || { echo "the kit's model $$file is missing"; exit 1; }; done
	@mkdir -p $(SRAM_MODEL_DIR)
	@$(call sram_trace,$(SRAM_MODEL_DIR)/kit,$(SRAM_KIT_MODEL))

# Both traces must agree at every cycle. The counts come from the bench's
# log, whose stimulus is the same in both runs.
sram-model: sram-model-kit $(SRAM_OWN_MODEL)
	@$(call sram_trace,$(SRAM_MODEL_DIR)/own,$(SRAM_OWN_MODEL))
	@$(call sram_compare,$(SRAM_MODEL_DIR)/kit.trace,$(SRAM_MODEL_DIR)/own.trace)
	@awk '/^sram compare: [0-9]+ cycles$$/ { cycles = $$3 } \
	      /^sram compare: port / { \
	        kind = $$0; sub(/^sram compare: port . (BIST )?/, "", kind); sub(/[,:].*/, "", kind); total[kind] += $$NF } \
	      /one word, one edge: / { same += $$NF } /never-written word: / { fresh = $$NF } \
	      END { printf "sram-model: %d cycles, %d reads, %d writes, %d write-throughs, %d same-word reads and writes, %d reads of never-written words\n", \
	            cycles, total["read"], total["write"], total["write-through"], same, fresh }' $(SRAM_MODEL_DIR)/own.log
	@echo "sram-model: A_DOUT and B_DOUT of the model equal the kit's functional model at every cycle"

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# Each case changes one line of a copy of the model. Its run must end with a
# whole trace and the comparison must then name a differing output. An
# empty trace, one cut short and one with a line taken out must fail the
# comparison too.
sram-model-fault: sram-model-kit $(SRAM_OWN_MODEL) $(SRAM_MODEL_FAULTS)
	@test -n "$(SRAM_MODEL_FAULTS)" || { echo "sram-model-fault: no cases in tests/cases/sram"; exit 1; }
	@for case in $(SRAM_MODEL_FAULTS); do \
	  name=$$(basename $$case .sed); dir=$(SRAM_MODEL_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed -f $$case tb/cap_sram_model.sv > $$dir/cap_sram_model.sv; \
	  changed=$$(diff tb/cap_sram_model.sv $$dir/cap_sram_model.sv | grep -c "^>"); \
	  test "$$changed" -eq 1 || { echo "sram-model-fault: $$case changed $$changed lines, not one"; exit 1; }; \
	  $(call sram_trace,$$dir/own,tb/cap_sram_fault_pkg.sv $$dir/cap_sram_model.sv); \
	  if ( $(call sram_compare,$(SRAM_MODEL_DIR)/kit.trace,$$dir/own.trace) ) > $$dir/compare.txt; then \
	    echo "sram-model-fault: $$name passed the comparison"; exit 1; \
	  fi; \
	  grep -q "_DOUT" $$dir/compare.txt || { cat $$dir/compare.txt; echo "sram-model-fault: $$name failed without an output difference"; exit 1; }; \
	  echo "$$name: $$(head -1 $$dir/compare.txt); $$(tail -1 $$dir/compare.txt)"; \
	done
	@rm -rf $(SRAM_MODEL_DIR)/short; mkdir -p $(SRAM_MODEL_DIR)/short
	@: > $(SRAM_MODEL_DIR)/short/empty.trace
	@head -n 1000 $(SRAM_MODEL_DIR)/kit.trace > $(SRAM_MODEL_DIR)/short/cut.trace
	@sed 500d $(SRAM_MODEL_DIR)/kit.trace > $(SRAM_MODEL_DIR)/short/gap.trace
	@for case in "empty:no end line" "cut:no end line" "gap:lines, where"; do \
	  trace=$${case%%:*}; file=$(SRAM_MODEL_DIR)/short/$$trace; \
	  if ( $(call sram_compare,$(SRAM_MODEL_DIR)/kit.trace,$$file.trace) ) > $$file.txt; then \
	    echo "sram-model-fault: the $$trace trace passed"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $$file.txt || { cat $$file.txt; echo "sram-model-fault: the $$trace trace failed for another reason"; exit 1; }; \
	  echo "$$trace trace: $$(cat $$file.txt)"; \
	done
	@echo "sram-model-fault: $(words $(SRAM_MODEL_FAULTS)) faulty models and the three broken traces fail, as they must"
