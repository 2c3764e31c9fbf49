# ============================================================================
# priority.mk  Shaper priority variants in lockstep with the RTL
# ============================================================================

PRIORITY_DIR    := build/claims/priority
PRIORITY_COMMIT ?= HEAD
PRIORITY_BENCH  := tb/priority_lockstep_tb.sv
PRIORITY_FILES   = $(shell git show $(PRIORITY_COMMIT):design.json \
                     | python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])')

# Line 5 counts as near its cycle at all times, the bit of the urgent
# vector that the mutation draw inverts.
PRIORITY_VARIANT := s/^\(      urgent\[l\] *= \)(\(.*\);$$/\1(l == 5) | (\2;/

# The urgent lines are never preferred, which must fail.
PRIORITY_FAULT := s/^\(    if (\)(candidate \& urgent) != '0\() begin\)$$/\11'b0\2/

.PHONY: priority-lockstep priority-lockstep-fault

# $(call priority_copy,FOLDER,SED)
define priority_copy
	@rm -rf $(1)
	@mkdir -p $(1)/rtl $(1)/variant

	@echo "RTL of $(PRIORITY_COMMIT) ($$(git rev-parse --short $(PRIORITY_COMMIT)))"
	@for file in $(PRIORITY_FILES); do \
	  git show $(PRIORITY_COMMIT):$$file > $(1)/$$file && cp $(1)/$$file $(1)/variant/ || exit 1; \
	done
	@sed -i -e "$(2)" $(1)/variant/cap_tx_shaper.sv
	@changed=$$(diff $(1)/rtl/cap_tx_shaper.sv $(1)/variant/cap_tx_shaper.sv | grep "^>"); \
	  test $$(echo "$$changed" | grep -c "^>") -eq 1 || { echo "the variant changed no line or more than one"; exit 1; }; \
	  echo "variant:$${changed#>}"

	@for module in $$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $(1)/variant/*.sv); do \
	  sed -i "s/\b$$module\b/variant_$$module/g" $(1)/variant/*.sv; \
	done
	@grep -v '^tb/$(notdir $(BENCH_FILES))$$' $(SIM_FILES) | sed 's|^rtl/|$(abspath $(1))/rtl/|' > $(1)/files.f
	@ls $(abspath $(1))/variant/*.sv >> $(1)/files.f
	@echo $(abspath $(PRIORITY_BENCH)) >> $(1)/files.f
endef

# The variant must match the RTL at every port that the port description
# fixes, with every sample of the RTL at its cycle within the rated load.
priority-lockstep: $(PRIORITY_BENCH) $(SIM_FILES)
	$(call priority_copy,$(PRIORITY_DIR),$(PRIORITY_VARIANT))
	@$(call sim_check,priority_lockstep_tb) -f $(PRIORITY_DIR)/files.f +period_ns=$(PERIOD_NS) \
	  > $(PRIORITY_DIR)/lockstep.log 2>&1; \
	  grep -m 5 "LOCKSTEP ERROR" $(PRIORITY_DIR)/lockstep.log; \
	  grep "^lockstep: " $(PRIORITY_DIR)/lockstep.log; \
	  grep -qx "LOCKSTEP PASS" $(PRIORITY_DIR)/lockstep.log || { tail -5 $(PRIORITY_DIR)/lockstep.log; exit 1; }
	@echo "priority-lockstep: line 5 always urgent matches the RTL"

priority-lockstep-fault: $(PRIORITY_BENCH) $(SIM_FILES)
	$(call priority_copy,$(PRIORITY_DIR)_fault,$(PRIORITY_FAULT))
	@$(call sim_check,priority_lockstep_tb) -f $(PRIORITY_DIR)_fault/files.f +period_ns=$(PERIOD_NS) \
	  > $(PRIORITY_DIR)_fault/lockstep.log 2>&1; \
	  grep -m 3 "LOCKSTEP ERROR" $(PRIORITY_DIR)_fault/lockstep.log \
	  && ! grep -qx "LOCKSTEP PASS" $(PRIORITY_DIR)_fault/lockstep.log \
	  || { echo "priority-lockstep-fault: the lowest-line pick did not fail on a difference"; tail -3 $(PRIORITY_DIR)_fault/lockstep.log; exit 1; }
	@echo "priority-lockstep-fault: the lowest-line pick fails, as it must"
