# ============================================================================
# Makefile  Synthesis, layout, checks and sign-off of kadina_cap
# ============================================================================

TOP        := kadina_cap
BUILD      := build/$(TOP)
CONFIG     := signoff/$(TOP).toml
SDC_FUNC   := constraints/$(TOP)_func.sdc
SDC_SHIFT  := constraints/$(TOP)_shift.sdc
SDC_COMMON := constraints/$(TOP)_common.sdc

SYNTH_NETLIST := $(BUILD)/synth.v
LAYOUT_DIR    := $(BUILD)
export SYNTH_NETLIST SDC_FUNC SDC_SHIFT LAYOUT_DIR

# The design description; release 1.2's patched copy has its own.
DESIGN ?= design.json
design = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN)"))$(1); print(*(v if isinstance(v, list) else [v]))' 2>/dev/null)
RTL         := $(call design,["files"])
BENCH_TOP   := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
PERIOD_NS   := $(call design,["clocks"][0]["period_ns"])

# build/ is a link to a cache on the team's machines. A fresh clone has none,
# so it gets a plain folder.
$(shell [ -d build/ ] || { [ -L build ] && mkdir -p "$$(readlink build)"; } || mkdir -p build)

.PHONY: all synth bench early signoff density signoff-layout feed-points check-feed-points ci validate
all: synth

# Layout stages, and what the checks take from them
include tools/tools.mk
-include flow/stages.mk

# Own checks outside sign-off
include tb/checks.mk scripts/checks.mk
-include scripts/power.mk
-include scripts/handoff.mk
-include scripts/lanes.mk
-include scripts/fill_timing.mk
-include tb/claims.mk
-include tb/priority.mk
include tb/sram_model.mk
-include eco/eco.mk
PLACED_DEF      ?= $(BUILD)/placed.def
LAYOUT_NETLIST  ?= $(BUILD)/placed.v
CI_LAYOUT       ?= place
CI_LAYOUT_CHECK ?= check-layout
EQ_NETLIST      := $(LAYOUT_NETLIST)
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
validate:
	signoff validate $(CONFIG)
	signoff validate $(DENSITY_CONFIG)
	signoff validate $(ECO_CONFIG)
	signoff validate $(ECO_DENSITY_CONFIG)

bench:
	signoff run $(CONFIG) -j $(THREADS) --only design,bench --out $(BUILD)/signoff_bench

early: $$(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# The whole sign-off run, on the hand-off views that its rebuilt check
# compares, then the density rules of the filled GDS in a run of their own,
# then the project's own checks of the routed block and their fault cases.
# Release 1.2's ECO and its checks follow (eco/eco.mk). Each fails the
# target on a miss.
DENSITY_CONFIG := signoff/$(TOP)_density.toml
ROUTED_CHECKS  := check-layout scan-shift reset-x latency isolation power gating-share \
                  clock-tree clock-tree-fault paths paths-fault check-feed-points lef-check lef-check-fault \
                  liberty-readback liberty-readback-fault bist-pins bist-pins-fault lef-pins lef-pins-fault \
                  mbist-power mbist-power-fault sram-model sram-model-fault \
                  fill-timing fill-timing-fault fill-timing-signoff

signoff: $$(FINAL_GDS) $$(FINAL_DEF) $(SYNTH_NETLIST) handoff
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory density $(ROUTED_CHECKS)
	$(if $(ECO_VARIANT),,$(MAKE) --no-print-directory eco-signoff)

# The kit's density deck, whose whole-chip TopMetal2 rule stands pending;
# any other marker fails the run.
density: $$(FINAL_GDS) $$(FINAL_DEF)
	signoff run $(DENSITY_CONFIG) -j $(THREADS) --only drc --out $(BUILD)/signoff_density

# The layout and timing checks of the routed design, without the decks
LAYOUT_CHECKS := size,equiv,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

signoff-layout: $$(FINAL_DEF) $(SYNTH_NETLIST)
	signoff run $(CONFIG) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff_layout

# IR-drop feed points where the assumed TopMetal2 straps of the level above
# cross the block's TopMetal1 straps (doc/integration.rst)
TM2_PITCH  := 100
TM2_OFFSET := 40

feed-points: $$(FINAL_DEF)
	python3 scripts/feed_points.py $(FINAL_DEF) signoff/$(TOP).power.toml --pitch $(TM2_PITCH) --offset $(TM2_OFFSET)

# The committed feed points must be those of the layout that make builds.
check-feed-points: $$(FINAL_DEF)
	python3 scripts/feed_points.py $(FINAL_DEF) $(BUILD)/power.toml --pitch $(TM2_PITCH) --offset $(TM2_OFFSET)
	cmp $(BUILD)/power.toml signoff/$(TOP).power.toml || { echo "signoff/$(TOP).power.toml is stale: make feed-points"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's checks of the sources run beside the flow to placement and the
# checks that need no routed database. Scan shift and gating share read the
# placed netlist, whose chains are stitched. Release 1.2's patched sources
# get sign-off's design and bench checks and the four-state bench runs, and
# its bench must fail on the RTL patch from before the decision_latency
# assertion took its reset term.
CI_DIR   := build/ci
CI_STEPS := tools synth $(CI_LAYOUT) equiv early $(CI_LAYOUT_CHECK) \
            bridge bridge-fault bridge-unfixed review-unfixed tx-timing-unfixed reset-x reset-x-fault \
            latency latency-fault decision-latency-fault isolation isolation-fault power-fault \
            scan-shift scan-shift-fault gating-share gating-share-fault \
            write-index-proof coarse-gates-lockstep-fault priority-lockstep priority-lockstep-fault \
            sram-model sram-model-fault eco-bench eco-sim eco-latency-unmended
CI_PLACED := NETLIST=$(LAYOUT_NETLIST)

ci-signoff: validate
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/ci-signoff.status
	@started=$$(date +%s); \
	{ $(MAKE) --no-print-directory ci-signoff > $(CI_DIR)/ci-signoff.log 2>&1; echo $$? > $(CI_DIR)/ci-signoff.status; } & \
	background=$$!; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  begun=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(CI_PLACED); then \
	    passed=$$((passed + 1)); \
	    echo "ci step $$step passed in $$(( $$(date +%s) - begun )) s"; \
	  else \
	    failed=1; \
	    echo "ci step $$step failed after $$(( $$(date +%s) - begun )) s"; \
	    break; \
	  fi; \
	done; \
	wait $$background; \
	grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF|^figures" $(CI_DIR)/ci-signoff.log || tail -20 $(CI_DIR)/ci-signoff.log; \
	if [ "$$(cat $(CI_DIR)/ci-signoff.status 2>/dev/null)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci step ci-signoff passed"; \
	else \
	  failed=1; echo "ci step ci-signoff failed"; \
	fi; \
	echo "ci took $$(( $$(date +%s) - started )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-signoff
