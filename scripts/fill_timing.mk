# ============================================================================
# fill_timing.mk  Timing of the routed block with the fill bound
# ============================================================================

FILL_TIMING_DIR     ?= $(LAYOUT_DIR)/fill_timing
FILL_PYTHON         := $(or $(PYTHON),python3)
FILL_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
FILL_RULES          ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
FILL_MAKEFILE       := $(firstword $(MAKEFILE_LIST))

# At most four threads for the timer, whatever THREADS says
STA          ?= sta
FILL_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
FILL_STA      = $(STA) -no_splash -threads $(FILL_THREADS) -exit

.PHONY: fill-timing fill-timing-signoff fill-timing-fault

# ----------------------------------------------------------------------------
# Fill densities and keep-outs
# ----------------------------------------------------------------------------
# Global densities in percent before and after fill (runs/fill.rst, section 3)
FILL_DENSITY := Metal1=29.14:46.43 Metal2=17.26:36.02 Metal3=22.99:38.95 \
                Metal4=16.03:48.03 Metal5=8.39:43.12 TopMetal1=12.92:34.98 TopMetal2=0:0
FILL_KEEPOUT := Metal1=0.42 Metal2=0.42 Metal3=0.42 Metal4=0.42 Metal5=0.42 TopMetal1=3.0

# "density" weighs each layer's fill by its share of the free area, "full"
# puts fill beside, above and below every wire along its whole length.
FILL_COVERAGES := density full
FILL_LABELS    ?= before $(FILL_COVERAGES) extracted
FILL_MODES     := func shift

FILL_ESTIMATE = $(FILL_PYTHON) scripts/fill_timing.py estimate --rules $(FILL_RULES) \
  --density $(FILL_DENSITY) --keepout $(FILL_KEEPOUT)

# ----------------------------------------------------------------------------
# Scaled SPEFs
# ----------------------------------------------------------------------------
# The layout is read as it stands. Named as prerequisites, its files would
# start the layout stages, so a stamp of their content stands in for them.
FILL_BASE_SPEF         ?= $(LAYOUT_DIR)/final.spef
FILL_BASE_FAST_SPEF    ?= $(LAYOUT_DIR)/final_fast.spef
FILL_BASE_TYPICAL_SPEF ?= $(LAYOUT_DIR)/final_typical.spef
FILL_LAYOUT            := $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds \
                          $(FILL_BASE_SPEF) $(FILL_BASE_FAST_SPEF) $(FILL_BASE_TYPICAL_SPEF)
FILL_STAMP             := $(FILL_TIMING_DIR)/layout.sha256

$(FILL_STAMP): FORCE
	@mkdir -p $(@D)
	@for file in $(FILL_LAYOUT); do [ -f $$file ] || { echo "fill-timing: no file $$file"; exit 1; }; done
	@sha256sum $(FILL_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fill-timing: layout changed"; fi

$(FILL_TIMING_DIR)/%/final.spef $(FILL_TIMING_DIR)/%/final_fast.spef $(FILL_TIMING_DIR)/%/figures.txt: \
    $(FILL_STAMP) scripts/fill_timing.py $(FILL_RULES)
	@mkdir -p $(@D)
	$(FILL_ESTIMATE) --coverage $* --def $(LAYOUT_DIR)/final.def \
	  --spef $(FILL_BASE_SPEF) $(@D)/final.spef \
	  --spef $(FILL_BASE_FAST_SPEF) $(@D)/final_fast.spef \
	  --figures $(@D)/figures.txt > $(@D)/figures.log 2>&1 || { cat $(@D)/figures.log; exit 1; }

# ----------------------------------------------------------------------------
# Extraction with the fill
# ----------------------------------------------------------------------------
FILL_EXTRACTED := $(FILL_TIMING_DIR)/extracted

$(FILL_EXTRACTED)/fill_boxes.txt: $(FILL_STAMP) scripts/fill_timing.py
	@mkdir -p $(@D)
	$(FILL_KLAYOUT_PYTHON) scripts/fill_timing.py boxes $(LAYOUT_DIR)/final.gds $@ --top $(TOP) \
	  > $(@D)/boxes.log 2>&1 || { cat $(@D)/boxes.log; exit 1; }

$(FILL_EXTRACTED)/final.spef $(FILL_EXTRACTED)/final_fast.spef $(FILL_EXTRACTED)/final_typical.spef &: \
    $(FILL_EXTRACTED)/fill_boxes.txt \
    scripts/fill_timing.tcl flow/settings.tcl $(FILL_RULES)
	FILL_STEP=extract FILL_DIR=$(FILL_EXTRACTED) FILL_DEF=$(LAYOUT_DIR)/final.def FILL_BOXES=$< \
	  $(PNR) scripts/fill_timing.tcl > $(FILL_EXTRACTED)/extract.log 2>&1 \
	  || { tail -20 $(FILL_EXTRACTED)/extract.log; exit 1; }
	@grep -q "^Fill boxes added" $(FILL_EXTRACTED)/extract.log || { tail -20 $(FILL_EXTRACTED)/extract.log; exit 1; }

# Per-layer figures of the extraction, against the layout's own nominal SPEF
$(FILL_EXTRACTED)/figures.txt: $(FILL_EXTRACTED)/final.spef scripts/fill_timing.py
	$(FILL_PYTHON) scripts/fill_timing.py fit --def $(LAYOUT_DIR)/final.def --nominal $(FILL_BASE_TYPICAL_SPEF) \
	  --filled $(FILL_EXTRACTED)/final_typical.spef --figures $@ > $(FILL_EXTRACTED)/fit.log 2>&1 \
	  || { cat $(FILL_EXTRACTED)/fit.log; exit 1; }

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
fill_spef      = $(if $(filter before,$(1)),$(FILL_BASE_SPEF),$(FILL_TIMING_DIR)/$(1)/final.spef)
fill_fast_spef = $(if $(filter before,$(1)),$(FILL_BASE_FAST_SPEF),$(FILL_TIMING_DIR)/$(1)/final_fast.spef)

# Empty library lists take those of flow/settings.tcl.
FILL_SLOW_LIBS ?=
FILL_FAST_LIBS ?=

define fill_slack_rule
$(FILL_TIMING_DIR)/slack_$(1)_$(2).txt: $(FILL_STAMP) $(if $(filter before,$(1)),,$(FILL_TIMING_DIR)/$(1)/final.spef) \
    scripts/fill_timing.tcl flow/settings.tcl constraints/$(TOP)_$(2).sdc $(SDC_COMMON)
	@mkdir -p $(FILL_TIMING_DIR)/sta
	FILL_STEP=time FILL_DIR=$(FILL_TIMING_DIR)/sta FILL_NETLIST=$(LAYOUT_DIR)/final.v FILL_MODE=$(2) FILL_LABEL=$(1) \
	  FILL_SPEF=$(call fill_spef,$(1)) FILL_FAST_SPEF=$(call fill_fast_spef,$(1)) \
	  FILL_SLOW_LIBS="$(FILL_SLOW_LIBS)" FILL_FAST_LIBS="$(FILL_FAST_LIBS)" \
	  $(FILL_STA) scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/sta/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(FILL_TIMING_DIR)/sta/$(1)_$(2).log; exit 1; }
	@grep "^FILL TIMING FAIL" $(FILL_TIMING_DIR)/sta/$(1)_$(2).log && exit 1 || true
	grep "^SLACK \|^FAILING " $(FILL_TIMING_DIR)/sta/$(1)_$(2).log > $$@
endef
$(foreach label,$(FILL_LABELS),$(foreach mode,$(FILL_MODES),$(eval $(call fill_slack_rule,$(label),$(mode)))))

FILL_SLACKS := $(foreach label,$(FILL_LABELS),$(foreach mode,$(FILL_MODES),$(FILL_TIMING_DIR)/slack_$(label)_$(mode).txt))

FILL_FIGURES := $(foreach coverage,$(FILL_COVERAGES),$(FILL_TIMING_DIR)/$(coverage)/figures.txt) \
                $(if $(filter extracted,$(FILL_LABELS)),$(FILL_EXTRACTED)/figures.txt)

# Each session reports the worst setup and hold at both corners, and the
# failing endpoints of setup at the slow corner and hold at the fast one.
# A miss with the fill extracted fails the target; the two estimates only
# bound the fill from above and are reported.
FILL_JUDGED ?= extracted

fill-timing: $(FILL_SLACKS) $(FILL_FIGURES)
	@lines=$$(cat $(FILL_SLACKS) | wc -l); \
	  if [ $$lines -ne $$((6 * $(words $(FILL_SLACKS)))) ]; then echo "fill-timing: $$lines slack lines"; exit 1; fi
	@{ for figures in $(FILL_FIGURES); do cat $$figures; echo; done; \
	   echo "label     check  corner mode     slack  startpoint  endpoint"; \
	   cat $(FILL_SLACKS) | sed -n 's/^SLACK //p'; echo; \
	   echo "label     check  corner mode  failing   tns"; \
	   cat $(FILL_SLACKS) | sed -n 's/^FAILING //p'; } > $(FILL_TIMING_DIR)/fill_timing.rpt
	@cat $(FILL_TIMING_DIR)/fill_timing.rpt
	@for label in $(FILL_JUDGED); do \
	  for mode in $(FILL_MODES); do \
	    grep -q "^FAILING $$label " $(FILL_TIMING_DIR)/slack_$${label}_$$mode.txt \
	      || { echo "fill-timing: no failing-endpoint lines for $$label $$mode"; exit 1; }; \
	    if grep "^FAILING $$label " $(FILL_TIMING_DIR)/slack_$${label}_$$mode.txt | awk '$$6 != 0 {found = 1} END {exit !found}'; then \
	      echo "fill-timing: $$label $$mode has failing endpoints"; exit 1; \
	    fi; \
	  done; \
	done
	@echo "fill-timing: no setup or hold miss with the fill $(FILL_JUDGED)"

# ----------------------------------------------------------------------------
# Sign-off's view
# ----------------------------------------------------------------------------
# Sign-off extracts final.def again in OpenROAD and times on the kit's
# current Liberty, as the flow does. The same run with the fill boxes gives
# its view of the fill.
SIGNOFF_PARASITICS   ?= $(LAYOUT_DIR)/signoff/parasitics
FILL_SIGNOFF_EXTRACT ?= openroad -exit -no_init -no_splash -threads $(FILL_THREADS)

fill-timing-signoff:
	$(MAKE) --no-print-directory -f $(FILL_MAKEFILE) fill-timing FILL_TIMING_DIR=$(FILL_TIMING_DIR)/signoff \
	  FILL_BASE_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  FILL_BASE_FAST_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
	  FILL_BASE_TYPICAL_SPEF=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef \
	  FILL_LABELS="before density extracted" PNR="$(FILL_SIGNOFF_EXTRACT)"

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# A DEF whose nets lost their wires, and one with a wire on a layer that has
# no figure, must each fail for its own reason.
FILL_FAULTS := no_wires:no.routed.wires unknown_layer:has.no.figure

FILL_DAMAGE_no_wires      = -e '/^ *+ ROUTED /{/;$$/!d;s/.*/ ;/}' -e '/^ *NEW /{/;$$/!d;s/.*/ ;/}'
FILL_DAMAGE_unknown_layer = -e '/^NETS /,/^END NETS/s/NEW Metal3 /NEW Metal9 /'

fill-timing-fault: $(FILL_STAMP) scripts/fill_timing.py
	@mkdir -p $(FILL_TIMING_DIR)/faults
	@for fault in $(FILL_FAULTS); do \
	  name=$${fault%%:*}; expected=$${fault#*:}; damaged=$(FILL_TIMING_DIR)/faults/$$name.def; \
	  case $$name in \
	    no_wires)      sed $(FILL_DAMAGE_no_wires) $(LAYOUT_DIR)/final.def > $$damaged ;; \
	    unknown_layer) sed $(FILL_DAMAGE_unknown_layer) $(LAYOUT_DIR)/final.def > $$damaged ;; \
	  esac; \
	  if cmp -s $$damaged $(LAYOUT_DIR)/final.def; then echo "$$name: the damage changed nothing"; exit 1; fi; \
	  if $(FILL_ESTIMATE) --def $$damaged --spef $(FILL_BASE_SPEF) $(FILL_TIMING_DIR)/faults/$$name.spef \
	       --figures $(FILL_TIMING_DIR)/faults/$$name.txt > $(FILL_TIMING_DIR)/faults/$$name.log 2>&1; then \
	    echo "$$name: the estimate passed a damaged DEF"; exit 1; \
	  fi; \
	  grep -q "^FILL TIMING FAIL: .*$$expected" $(FILL_TIMING_DIR)/faults/$$name.log \
	    || { tail -5 $(FILL_TIMING_DIR)/faults/$$name.log; echo "$$name: failed for another reason"; exit 1; }; \
	  echo "$$name: $$(grep -m 1 '^FILL TIMING FAIL' $(FILL_TIMING_DIR)/faults/$$name.log)"; \
	done
	@rm -f $(FILL_TIMING_DIR)/faults/*.def $(FILL_TIMING_DIR)/faults/*.spef
