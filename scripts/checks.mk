# ============================================================================
# checks.mk  Scan shift, clock gating and clock-tree checks
# ============================================================================

DFT_DIR         := build/dft
SCAN_CASES      := tests/cases/scan
NETLIST         ?= $(BUILD)/final.v
DEF             ?= $(BUILD)/final.def
TREE_SPEF       ?= $(wildcard $(basename $(DEF)).spef)
NO_TREE_DEF     ?= $(BUILD)/placed.def

DFT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
DFT_SIM_MODELS  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DFT_LEFS        := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                   $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                   $(KIT)/sg13g2_sram/lef/$(SRAM).lef
DFT_RC_SCRIPT   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

DFT_PYTHON       = $(or $(PYTHON),$(error PYTHON is not set, flow/stages.mk sets it))
DFT_TIMER        = $(or $(CLOCK_TREE_TOOL),$(OPENROAD),$(error CLOCK_TREE_TOOL is not set, tools/tools.mk sets it))

# The kit's SRAM model is read in its functional branch, the one that the
# SRAM model check compares with.
SCAN_SHIFT = $(DFT_PYTHON) scripts/scan_shift.py --liberty $(SLOW_LIBS) \
  --cell-models $(DFT_CELL_MODELS) --models $(DFT_SIM_MODELS) --simulator "$(SIM_NETLIST) $(SIM_SRAM_FUNCTIONAL)"
GATING_SHARE = $(DFT_PYTHON) scripts/gating_share.py --liberty $(SLOW_LIBS)
CLOCK_TREE = scripts/clock_tree.sh --tool "$(DFT_TIMER)" --sdc $(SDC_FUNC) --rc $(DFT_RC_SCRIPT) \
  --threads $(THREADS) --lef $(DFT_LEFS) --lib $(SLOW_LIBS)

# A damaged input counts only if the check fails on it with the expected
# message. Arguments: case name, expected regex, check command, log.
define dft_expect_rejection
	if $(3) > $(4) 2>&1; then \
	  echo "$(1): the check passed a damaged input"; exit 1; \
	fi; \
	if ! grep -Eq "$(2)" $(4); then \
	  tail -20 $(4); echo "$(1): the check failed, but not with /$(2)/"; exit 1; \
	fi; \
	echo "$(1): rejected, $$(grep -E -m 1 "$(2)" $(4))"
endef

# Each case is a sed script, run with -E -z on a copy of the input, that
# names the expected message on a line '# expect: REGEX'. A case that
# changes nothing in its input fails. Arguments: case, input, copy.
define dft_damage
	sed -E -z -f $(1) $(2) > $(3); \
	if cmp -s $(2) $(3); then echo "$(1): changes nothing in $(2)"; exit 1; fi; \
	expected="$$(sed -n 's/^# expect: //p' $(1))"; \
	if [ -z "$$expected" ]; then echo "$(1): no expect line"; exit 1; fi
endef

.PHONY: scan-shift scan-shift-fault gating-share gating-share-fault clock-tree clock-tree-fault
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift: $$(NETLIST)
	$(SCAN_SHIFT) --netlist $(NETLIST) --build $(DFT_DIR)/scan_shift/$(notdir $(basename $(NETLIST)))

scan-shift-fault: $$(NETLIST)
	@mkdir -p $(DFT_DIR)/faults
	@set -e; for case in $(SCAN_CASES)/shift_*.sed; do \
	  name=$$(basename $$case .sed); \
	  damaged=$(DFT_DIR)/faults/$$name.v; \
	  $(call dft_damage,$$case,$(NETLIST),$$damaged); \
	  $(call dft_expect_rejection,$$name,$$expected,$(SCAN_SHIFT) --netlist $$damaged --build $(DFT_DIR)/faults/$$name,$(DFT_DIR)/faults/$$name.log); \
	done

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
gating-share: $$(NETLIST)
	$(GATING_SHARE) --netlist $(NETLIST)

gating-share-fault: $$(NETLIST)
	@mkdir -p $(DFT_DIR)/faults
	@set -e; for case in $(SCAN_CASES)/gating_*.sed; do \
	  name=$$(basename $$case .sed); \
	  damaged=$(DFT_DIR)/faults/$$name.v; \
	  $(call dft_damage,$$case,$(NETLIST),$$damaged); \
	  $(call dft_expect_rejection,$$name,$$expected,$(GATING_SHARE) --netlist $$damaged,$(DFT_DIR)/faults/$$name.log); \
	done

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock-tree: $$(DEF)
	$(CLOCK_TREE) --def $(DEF) $(if $(TREE_SPEF),--spef $(TREE_SPEF)) --build $(DFT_DIR)/clock_tree

# The placed DEF has no tree at all, and the tree cases damage a copy of DEF.
# The damaged copies are read without SPEF, whose nets would no longer match.
clock-tree-fault: $$(DEF) $$(NO_TREE_DEF)
	@mkdir -p $(DFT_DIR)/faults
	@$(call dft_expect_rejection,no_tree,has no tree,$(CLOCK_TREE) --def $(NO_TREE_DEF) --build $(DFT_DIR)/faults/no_tree,$(DFT_DIR)/faults/no_tree.log)
	@set -e; for case in $(SCAN_CASES)/tree_*.sed; do \
	  name=$$(basename $$case .sed); \
	  damaged=$(DFT_DIR)/faults/$$name.def; \
	  $(call dft_damage,$$case,$(DEF),$$damaged); \
	  $(call dft_expect_rejection,$$name,$$expected,$(CLOCK_TREE) --def $$damaged --build $(DFT_DIR)/faults/$$name,$(DFT_DIR)/faults/$$name.log); \
	done

# ----------------------------------------------------------------------------
# Worst paths by group
# ----------------------------------------------------------------------------
PATHS_DB        ?= $(BUILD)/final.odb
PATHS_SPEF      ?= $(BUILD)/final.spef
PATHS_FAST_SPEF ?= $(BUILD)/final_fast.spef
PATHS_DIR       ?= $(BUILD)/paths
PATHS_CASES     := tests/cases/paths

# Arguments: layout, slow SPEF, mode, rows file, log.
paths_run = PATHS_LAYOUT=$(1) PATHS_SPEF=$(2) PATHS_FAST_SPEF=$(PATHS_FAST_SPEF) PATHS_MODE=$(3) \
  PATHS_SDC=constraints/$(TOP)_$(3).sdc PATHS_ROWS=$(4) $(PNR) scripts/paths.tcl > $(5) 2>&1

# The modes are timed in two sessions, because a second SDC read into the
# same session adds to the first instead of replacing it.
paths: $$(PATHS_DB) $$(PATHS_SPEF)
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/rows.txt
	@for mode in func shift; do \
	  $(call paths_run,$(PATHS_DB),$(PATHS_SPEF),$$mode,$(PATHS_DIR)/rows.txt,$(PATHS_DIR)/$$mode.log) \
	    || { grep "^paths:" $(PATHS_DIR)/$$mode.log || tail -20 $(PATHS_DIR)/$$mode.log; exit 1; }; \
	done
	@{ echo "paths: $(PATHS_DB), $(notdir $(PATHS_SPEF)) and $(notdir $(PATHS_FAST_SPEF)), slack in ns"; echo; \
	  printf "%-24s %-5s %-6s %-5s %8s  %s  %s\n" group check corner mode slack startpoint endpoint; \
	  cat $(PATHS_DIR)/rows.txt; } > $(PATHS_DIR)/paths.rpt
	@cat $(PATHS_DIR)/paths.rpt

# A renamed unit must fail its group's query, and a missing SPEF the run.
paths-fault: $$(DEF) $$(PATHS_SPEF)
	@mkdir -p $(PATHS_DIR)/faults
	@$(call dft_expect_rejection,no_spef,no file .*missing\.spef,$(call paths_run,$(PATHS_DB),$(PATHS_DIR)/faults/missing.spef,func,$(PATHS_DIR)/faults/no_spef.rows,/dev/null),$(PATHS_DIR)/faults/no_spef.log)
	@set -e; for case in $(PATHS_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); \
	  damaged=$(PATHS_DIR)/faults/$$name.def; \
	  $(call dft_damage,$$case,$(DEF),$$damaged); \
	  $(call dft_expect_rejection,$$name,$$expected,$(call paths_run,$$damaged,$(PATHS_SPEF),func,$(PATHS_DIR)/faults/$$name.rows,$(PATHS_DIR)/faults/$$name.out),$(PATHS_DIR)/faults/$$name.log); \
	done

.PHONY: paths paths-fault

# ----------------------------------------------------------------------------
# SRAM BIST pins
# ----------------------------------------------------------------------------
# Each live BIST pin must come from its lane's column register, each unused
# one from the right tie cell, and the BIST clocks from the functional clock
# net. The report counts the buffers and hold cells on the live pins.
BIST_DB    ?= $(BUILD)/final.odb
BIST_DIR   ?= $(BUILD)/bist
BIST_CASES := tests/cases/bist

bist_run = BIST_LAYOUT=$(1) BIST_REPORT=$(2) $(PNR) scripts/bist_pins.tcl > $(3) 2>&1

bist-pins: $$(BIST_DB)
	@mkdir -p $(BIST_DIR)
	@$(call bist_run,$(BIST_DB),$(BIST_DIR)/bist_pins.rpt,$(BIST_DIR)/bist_pins.log) \
	  || { grep "^bist pins:" $(BIST_DIR)/bist_pins.log || tail -20 $(BIST_DIR)/bist_pins.log; exit 1; }
	@cat $(BIST_DIR)/bist_pins.rpt
	@grep "^bist pins:" $(BIST_DIR)/bist_pins.log

bist-pins-fault: $$(DEF)
	@mkdir -p $(BIST_DIR)/faults
	@set -e; for case in $(BIST_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); \
	  damaged=$(BIST_DIR)/faults/$$name.def; \
	  $(call dft_damage,$$case,$(DEF),$$damaged); \
	  $(call dft_expect_rejection,$$name,$$expected,$(call bist_run,$$damaged,$(BIST_DIR)/faults/$$name.rpt,$(BIST_DIR)/faults/$$name.out),$(BIST_DIR)/faults/$$name.log); \
	done

.PHONY: bist-pins bist-pins-fault
