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

design = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(*(v if isinstance(v, list) else [v]))' 2>/dev/null)
RTL         := $(call design,["files"])
BENCH_TOP   := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
PERIOD_NS   := $(call design,["clocks"][0]["period_ns"])

# build/ is a link to a cache on the team's machines. A fresh clone has none,
# so it gets a plain folder.
$(shell [ -d build/ ] || { [ -L build ] && mkdir -p "$$(readlink build)"; } || mkdir -p build)

.PHONY: all synth bench early signoff signoff-layout feed-points check-feed-points ci validate
all: synth

# Layout stages, and what the checks take from them
include tools/tools.mk
-include flow/stages.mk

# Own checks outside sign-off
include tb/checks.mk scripts/checks.mk
-include scripts/power.mk
-include scripts/handoff.mk
-include tb/claims.mk
PLACED_DEF      ?= $(BUILD)/placed.def
LAYOUT_NETLIST  ?= $(BUILD)/placed.v
CI_LAYOUT       ?= layout
CI_LAYOUT_CHECK ?= check-layout
EQ_NETLIST      := $(or $(FINAL_NETLIST),$(LAYOUT_NETLIST))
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

bench:
	signoff run $(CONFIG) -j $(THREADS) --only design,bench --out $(BUILD)/signoff_bench

early: $$(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# The whole sign-off run, on the hand-off views that its rebuilt check
# compares, then the project's own checks of what it does not measure, each
# of which fails the target on a miss.
OWN_CHECKS := check-layout scan-shift reset-x latency isolation power gating-share \
              clock-tree paths check-feed-points lef-check

signoff: $$(FINAL_GDS) $$(FINAL_DEF) $(SYNTH_NETLIST) handoff
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory $(OWN_CHECKS)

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
CI_STEPS := tools ci-signoff synth $(CI_LAYOUT) equiv early $(CI_LAYOUT_CHECK) \
            bridge bridge-fault bridge-unfixed review-unfixed tx-timing-unfixed reset-x reset-x-fault latency latency-fault \
            isolation isolation-fault power power-fault \
            scan-shift scan-shift-fault gating-share gating-share-fault clock-tree clock-tree-fault \
            paths paths-fault lef-check lef-check-fault write-index-proof coarse-gates-lockstep-fault \
            check-feed-points signoff-layout

ci-signoff: validate
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/signoff

ci:
	@passed=0; started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begun=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "ci step $$step passed in $$(( $$(date +%s) - begun )) s"; \
	  else \
	    echo "ci step $$step failed after $$(( $$(date +%s) - begun )) s"; \
	    echo "ci: $$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - started )) s"; \
	echo "ci: $$passed passed, 0 failed"

.PHONY: ci-signoff
