# ============================================================================
# power.mk  Workload power and operand isolation checks
# ============================================================================

POWER_DIR   := build/power
POWER_CASES := tests/cases/power
NETLIST     ?= $(BUILD)/final.v
SPEF        ?= $(BUILD)/final_typical.spef

POWER_PYTHON   := $(or $(PYTHON),python3)
POWER_TIMER    := $(or $(POWER_TOOL),$(OPENROAD),openroad) -no_init -no_splash -exit

# Netlist and RTL runs take the kit's cell models without their specify
# blocks, whose timing checks on the SRAM model fire at zero delay. One
# simulator thread, and one for each of the three power runs after it.
POWER_SIM      := $(SIM_SINGLE_NETLIST)

.PHONY: power power-fault isolation isolation-fault

# ----------------------------------------------------------------------------
# Power of the three workload windows
# ----------------------------------------------------------------------------
# SPEF=none estimates the wires from the DEF beside the netlist.
POWER_FIGURES = $(POWER_PYTHON) scripts/power_figures.py --top $(TOP) --sdc $(SDC_FUNC) --bench $(BENCH_FILES) \
  --simulator "$(POWER_SIM)" --openroad "$(POWER_TIMER)"

power:
	$(POWER_FIGURES) --netlist $(NETLIST) --spef $(SPEF) --out $(POWER_DIR)/$(basename $(notdir $(NETLIST)))

# ----------------------------------------------------------------------------
# Power fault cases
# ----------------------------------------------------------------------------
# Each case must fail the check, for the reason given.
FAULT_DIR := $(POWER_DIR)/fault

$(FAULT_DIR)/other.vcd: $(POWER_CASES)/other_counter.sv $(POWER_CASES)/other_bench.sv
	@mkdir -p $(@D)
	$(call sim_check,other_bench) $^ +vcd=$@ > $(FAULT_DIR)/other.log 2>&1 \
	  || { tail -5 $(FAULT_DIR)/other.log; exit 1; }

power-fault: $(FAULT_DIR)/other.vcd
	@expect_failure() { \
	  name=$$1; reason=$$2; shift 2; \
	  if $(POWER_FIGURES) --netlist $(BUILD)/placed.v --spef none --out $(FAULT_DIR)/$$name "$$@" > $(FAULT_DIR)/$$name.out 2>&1; then \
	    echo "power-fault $$name: the check passed"; return 1; \
	  fi; \
	  if ! grep -q "^POWER FAIL: .*$$reason" $(FAULT_DIR)/$$name.out; then \
	    echo "power-fault $$name: the check failed for another reason"; tail -3 $(FAULT_DIR)/$$name.out; return 1; \
	  fi; \
	  echo "power-fault $$name: $$(grep '^POWER FAIL' $(FAULT_DIR)/$$name.out)"; \
	}; \
	expect_failure missing_window "window idle is missing" \
	  --windows $(POWER_CASES)/missing_window.log && \
	expect_failure truncated_activity "cannot read the activity file" \
	  --windows $(FAULT_DIR)/other.log --activity $(POWER_CASES)/truncated.vcd && \
	expect_failure other_design "pins .* have activity" \
	  --windows $(FAULT_DIR)/other.log --activity $(FAULT_DIR)/other.vcd --scope other_bench.dut

# ----------------------------------------------------------------------------
# Operand isolation
# ----------------------------------------------------------------------------
isolation:
	$(POWER_PYTHON) scripts/isolation.py --simulator "$(POWER_SIM)" --bench $(BENCH_FILES) --rtl $(RTL) --out $(POWER_DIR)/isolation

# The lane's error register is moved onto the free clock in a copy of the
# RTL, so the update multiplier's error input must be seen to toggle.
ISOLATION_FAULT := $(POWER_DIR)/isolation_fault

isolation-fault:
	@mkdir -p $(ISOLATION_FAULT)/rtl
	sed -f $(POWER_CASES)/ungated_error.sed rtl/cap_lane.sv > $(ISOLATION_FAULT)/rtl/cap_lane.sv
	@! cmp -s rtl/cap_lane.sv $(ISOLATION_FAULT)/rtl/cap_lane.sv || { echo "isolation-fault: the patch changed nothing"; exit 1; }
	@if $(POWER_PYTHON) scripts/isolation.py --simulator "$(POWER_SIM)" --out $(ISOLATION_FAULT) \
	    --rtl $(patsubst rtl/cap_lane.sv,$(ISOLATION_FAULT)/rtl/cap_lane.sv,$(RTL)) > $(ISOLATION_FAULT).out 2>&1; then \
	  echo "isolation-fault: the check passed"; exit 1; \
	fi
	@grep -q "^  s2_error  *14  *[1-9]" $(ISOLATION_FAULT).out \
	  || { echo "isolation-fault: no toggle of the ungated error input"; tail -3 $(ISOLATION_FAULT).out; exit 1; }
	@echo "isolation-fault: $$(grep '^ISOLATION FAIL' $(ISOLATION_FAULT).out)"
	@grep "^lane\|^  s2_error" $(ISOLATION_FAULT).out

# ----------------------------------------------------------------------------
# Memory test window
# ----------------------------------------------------------------------------
# SRAM power and static IR drop while March C- runs in all five SRAMs, at the
# typical corner, fed at the points of the sign-off configuration. The
# full-load window of `make power` is added when its activity is given
# (MBIST_FULL=build/power/final/full.vcd).
MBIST_DIR     := build/mbist_power
MBIST_LAYOUT  ?= $(BUILD)/final.def
MBIST_SOURCES := signoff/$(TOP).power.toml
MBIST_FULL    ?=
MBIST_THREADS := $(if $(filter-out 1 2 3,$(THREADS)),4,$(THREADS))

MBIST_POWER = $(POWER_PYTHON) scripts/mbist_power.py --top $(TOP) --sdc $(SDC_FUNC) --sources $(MBIST_SOURCES) \
  --simulator "$(POWER_SIM)" --activity-options "$(SIM_ACTIVITY)" --openroad "$(POWER_TIMER)" \
  --threads $(MBIST_THREADS) --period-ns $(PERIOD_NS)

.PHONY: mbist-power mbist-power-fault

mbist-power:
	$(MBIST_POWER) --netlist $(NETLIST) --layout $(MBIST_LAYOUT) --spef $(SPEF) \
	  $(if $(MBIST_FULL),--full-activity $(MBIST_FULL)) --out $(MBIST_DIR)/$(basename $(notdir $(NETLIST)))

# A window taken before the start has no SRAM activity, and must fail the
# check for that reason.
MBIST_FAULT := $(MBIST_DIR)/fault

mbist-power-fault:
	@mkdir -p $(MBIST_FAULT)
	@if $(MBIST_POWER) --out $(MBIST_FAULT)/idle_window --netlist $(NETLIST) --layout $(MBIST_LAYOUT) --spef $(SPEF) \
	    --windows $(POWER_CASES)/mbist_idle_window.log > $(MBIST_FAULT)/idle_window.out 2>&1; then \
	  echo "mbist-power-fault: the check passed a window before the test"; exit 1; \
	fi
	@grep -q "^MBIST POWER FAIL: .*is in BIST for 0.0% of the window" $(MBIST_FAULT)/idle_window.out \
	  || { echo "mbist-power-fault: the check failed for another reason"; tail -3 $(MBIST_FAULT)/idle_window.out; exit 1; }
	@echo "mbist-power-fault: $$(grep '^MBIST POWER FAIL' $(MBIST_FAULT)/idle_window.out)"
