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
DFT_OPENROAD     = $(or $(OPENROAD),$(error OPENROAD is not set, flow/stages.mk sets it))

SCAN_SHIFT = $(DFT_PYTHON) scripts/scan_shift.py --liberty $(SLOW_LIBS) \
  --cell-models $(DFT_CELL_MODELS) --models $(DFT_SIM_MODELS) --simulator "$(SIM_NETLIST)"
GATING_SHARE = $(DFT_PYTHON) scripts/gating_share.py --liberty $(SLOW_LIBS)
CLOCK_TREE = scripts/clock_tree.sh --tool "$(DFT_OPENROAD)" --sdc $(SDC_FUNC) --rc $(DFT_RC_SCRIPT) \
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
