# ============================================================================
# claims.mk  Lockstep run of the coarse gates and write-index proof
# ============================================================================

CLAIMS_DIR := build/claims
claims_git  = $(shell git show $(1):design.json | python3 -c 'import json, sys; print(*json.load(sys.stdin)$(2))')

.PHONY: coarse-gates-lockstep coarse-gates-lockstep-fault write-index-proof

# ----------------------------------------------------------------------------
# Coarse gates in lockstep
# ----------------------------------------------------------------------------
# Both RTL versions and the testbench come from git, so later edits to
# rtl/ and tb/ cannot change what is compared. The port sample and symbol
# registers are excepted because they now load only with their valids.
LOCKSTEP_BEFORE  := 6fa4f23
LOCKSTEP_AFTER   := 961bc0b
LOCKSTEP_BENCH   := eb12a50
LOCKSTEP_DIR     := $(CLAIMS_DIR)/lockstep
LOCKSTEP_EXCEPT  := rx_sample|sym_line_held|sym_data_held
LOCKSTEP_FAULT   := tests/cases/lockstep_fault.sed
LOCKSTEP_SOURCES := tb/lockstep_harness.sv tb/lockstep_registers.py formal/cell_models.sv $(SIM_FILES)
# The copies are of commits before the memory test, so they simulate on the
# kit's SRAM model, in its functional branch.
LOCKSTEP_SRAM    := $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call lockstep_copy,FOLDER,FAULT_SED)
define lockstep_copy
	@rm -rf $(1)
	@mkdir -p $(1)/before/rtl $(1)/after/rtl $(1)/tests/cases

	@echo "RTL before $(LOCKSTEP_BEFORE), after $(LOCKSTEP_AFTER), testbench $(LOCKSTEP_BENCH)"
	@for file in $(LOCKSTEP_FILES); do \
	  git show $(LOCKSTEP_BEFORE):$$file > $(1)/before/$$file && git show $(LOCKSTEP_AFTER):$$file > $(1)/after/$$file || exit 1; \
	done
	@git show $(LOCKSTEP_BENCH):tb/kadina_cap_tb.sv > $(1)/kadina_cap_tb.sv
	@for run in $(LOCKSTEP_RUNS); do git show $(LOCKSTEP_BENCH):tests/cases/$$run.hex > $(1)/tests/cases/$$run.hex || exit 1; done

	@if [ -n "$(2)" ]; then \
	  sed -i -f $(2) $(1)/after/rtl/cap_sequencer.sv; \
	  changed=$$(git show $(LOCKSTEP_AFTER):rtl/cap_sequencer.sv | diff - $(1)/after/rtl/cap_sequencer.sv | grep -c "^>"); \
	  test "$$changed" -eq 1 || { echo "the fault script changed $$changed lines, not one"; exit 1; }; \
	fi

	@for side in before after; do \
	  yosys -q -l $(1)/$$side.yosys.log -p "read_slang --ignore-assertions --blackboxed-module $(SRAM) --top $(TOP) \
	    $(1)/$$side/rtl/*.sv formal/cell_models.sv $(LOCKSTEP_SRAM); hierarchy -top $(TOP); proc; flatten; \
	    write_json $(1)/$$side.json" > /dev/null || { tail -5 $(1)/$$side.yosys.log; exit 1; }; \
	done
	python3 tb/lockstep_registers.py $(1)/before.json $(1)/after.json $(TOP) $(BENCH_TOP).dut \
	  $(BENCH_TOP).lockstep.u_before '$(LOCKSTEP_EXCEPT)' $(1)/lockstep_compare.sv

	@for module in $$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $(1)/before/rtl/*.sv); do \
	  sed -i "s/\b$$module\b/before_$$module/g" $(1)/before/rtl/*.sv; \
	done
	@{ echo -nospecify; \
	  echo $(SIM_SRAM_FUNCTIONAL); \
	  for file in $(LOCKSTEP_FILES); do echo $(abspath $(1))/after/$$file; done; \
	  echo $(LOCKSTEP_SRAM) | tr ' ' '\n'; \
	  echo "-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo $(abspath $(1))/kadina_cap_tb.sv; } > $(1)/files.f
	@ls $(abspath $(1))/before/rtl/*.sv >> $(1)/files.f
	@echo $(abspath tb/lockstep_harness.sv) $(abspath $(1))/lockstep_compare.sv | tr ' ' '\n' >> $(1)/files.f
	@test $$(grep -c "^$(abspath $(1))/" $(1)/files.f) -eq $$((2 * $(words $(LOCKSTEP_FILES)) + 2)) \
	  || { echo "the file list does not name every copy in $(1)"; exit 1; }
endef

LOCKSTEP_FILES = $(call claims_git,$(LOCKSTEP_AFTER),["files"])
LOCKSTEP_RUNS  = $(patsubst +test=%,%,$(call claims_git,$(LOCKSTEP_BENCH),["bench"]["plusargs"]))

# The simulator runs in the copy's folder, where the testbench finds the
# vectors of its own commit.
coarse-gates-lockstep: $(LOCKSTEP_SOURCES)
	$(call lockstep_copy,$(LOCKSTEP_DIR))
	@cd $(LOCKSTEP_DIR) && for run in $(LOCKSTEP_RUNS); do \
	  $(call sim_check,$(BENCH_TOP)) -f files.f +test=$$run +period_ns=$(PERIOD_NS) > $$run.log 2>&1; \
	  grep -m 3 "LOCKSTEP FAIL\|BENCH ERROR" $$run.log; \
	  echo "$$run: $$(grep "^lockstep: " $$run.log | cut -d' ' -f2-)"; \
	  grep -qx "BENCH PASS" $$run.log && grep -qx "LOCKSTEP PASS" $$run.log || { tail -5 $$run.log; exit 1; }; \
	done
	@cd $(LOCKSTEP_DIR) && cat $(addsuffix .log,$(LOCKSTEP_RUNS)) | awk \
	  '/^lockstep: / { cycles += $$2; line = $$0 } \
	   /^lockstep exception: / { excepted[$$3] += $$6 } \
	   END { sub(/^lockstep: [0-9]+ cycles, /, "", line); \
	         printf "coarse-gates-lockstep: %d runs, %d cycles, %s\n", $(words $(LOCKSTEP_RUNS)), cycles, line; \
	         for (name in excepted) printf "  excepted %s differed at %d edges\n", name, excepted[name] }'

# The receive buffer gate of the after copy loses its strobe-clear term, and
# the first run must then stop on a register difference.
coarse-gates-lockstep-fault: $(LOCKSTEP_SOURCES) $(LOCKSTEP_FAULT)
	$(call lockstep_copy,$(LOCKSTEP_DIR)_fault,$(LOCKSTEP_FAULT))
	@cd $(LOCKSTEP_DIR)_fault && run=$(firstword $(LOCKSTEP_RUNS)) && \
	  $(call sim_check,$(BENCH_TOP)) -f files.f +test=$$run +period_ns=$(PERIOD_NS) > $$run.log 2>&1; \
	  cd $(CURDIR) && grep -m 1 "LOCKSTEP FAIL" $(LOCKSTEP_DIR)_fault/$$run.log \
	  && ! grep -qx "LOCKSTEP PASS" $(LOCKSTEP_DIR)_fault/$$run.log \
	  || { echo "coarse-gates-lockstep-fault: the broken buffer gate passed"; exit 1; }
	@echo "coarse-gates-lockstep-fault: the broken buffer gate fails, as it must"

# ----------------------------------------------------------------------------
# Receive buffer write index
# ----------------------------------------------------------------------------
# The sequencer is taken from rtl/ unless WRITE_INDEX_COMMIT names a commit.
# Its concurrent assertion of the stop rule is cut from the copy, because the
# Yosys SystemVerilog front end rejects it.
WRITE_INDEX_DIR    := $(CLAIMS_DIR)/write_index
WRITE_INDEX_COMMIT ?=
WRITE_INDEX_PROOFS := scan_low scan_free
WRITE_INDEX_BOUNDS := count_three pop_three
WRITE_INDEX_FILES  := formal/write_index.sby formal/write_index_check.sv formal/write_index_top.v \
                      formal/cell_models.sv
WRITE_INDEX_SOURCE  = $(if $(WRITE_INDEX_COMMIT),git show $(WRITE_INDEX_COMMIT):rtl/$(1),cat rtl/$(1))

write-index-proof: $(WRITE_INDEX_FILES) rtl/cap_sequencer.sv rtl/cap_clock_gate.sv
	@rm -rf $(WRITE_INDEX_DIR)
	@mkdir -p $(WRITE_INDEX_DIR)
	@cp $(WRITE_INDEX_FILES) $(WRITE_INDEX_DIR)/
	@$(call WRITE_INDEX_SOURCE,cap_clock_gate.sv) > $(WRITE_INDEX_DIR)/cap_clock_gate.sv
	@$(call WRITE_INDEX_SOURCE,cap_sequencer.sv) | perl -0pe 's/^[ \t]*\w+:\s*assert property \(.*?\);\n//gms' \
	  > $(WRITE_INDEX_DIR)/cap_sequencer.sv
	@! grep -n "assert property" $(WRITE_INDEX_DIR)/cap_sequencer.sv

	@if [ -n "$(WRITE_INDEX_COMMIT)" ]; then \
	  echo "sequencer of commit $(WRITE_INDEX_COMMIT)"; \
	else \
	  echo "sequencer of rtl/ at $$(git rev-parse --short HEAD), last changed in $$(git log -1 --format=%h -- rtl/cap_sequencer.sv)$$(git diff --quiet HEAD -- rtl/cap_sequencer.sv rtl/cap_clock_gate.sv || echo ', with uncommitted changes')"; \
	fi

	@cd $(WRITE_INDEX_DIR) && for task in $(WRITE_INDEX_PROOFS); do \
	  sby -f write_index.sby $$task > $$task.log 2>&1; \
	  status=$$(cut -d' ' -f1 write_index_$$task/status 2> /dev/null); \
	  echo "$$task: $${status:-no status} in $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$task.log) s"; \
	  test "$$status" = PASS || { grep "summary\|ERROR" $$task.log | tail -5; exit 1; }; \
	done

	@cd $(WRITE_INDEX_DIR) && for task in $(WRITE_INDEX_BOUNDS); do \
	  sby -f write_index.sby $$task > $$task.log 2>&1; \
	  status=$$(cut -d' ' -f1 write_index_$$task/status 2> /dev/null); \
	  failed=$$(sed -n 's/.*failed assertion .* at \(write_index_check.sv:[0-9]*\)\..* step \([0-9]*\)$$/\1 at step \2/p' $$task.log); \
	  echo "$$task: $${status:-no status}, $${failed:-no failed assertion}"; \
	  test "$$status" = FAIL && test -n "$$failed" \
	    || { echo "write-index-proof: the bound of three in $$task did not fail"; exit 1; }; \
	done
	@echo "write-index-proof: both proofs pass and both bounds of three fail, as they must"
