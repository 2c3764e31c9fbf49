# ============================================================================
# lanes.mk  Lane-count trial at four and five lanes
# ============================================================================

# ----------------------------------------------------------------------------
# Trial set-up
# ----------------------------------------------------------------------------
LANES_DIR         := build/lanes
LANES_COUNTS      := 4 5
LANES_SIZED       := 4
LANES_UTILIZATION := 53
LANES_TARGET      := 31000
LANES_THREADS     := 4
LANES_FROZEN      := $(shell sed -n 's/^set lanes  *\([0-9][0-9]*\).*/\1/p' flow/settings.tcl)
LANES_PNR          = $(subst -threads $(THREADS),-threads $(LANES_THREADS),$(PNR))
LANES_TOP_RTL     := rtl/$(TOP).sv
LANES_LEF          = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LANES_FOLDERS     := $(addprefix $(LANES_DIR)/,$(LANES_COUNTS) $(LANES_SIZED)_u$(LANES_UTILIZATION))

.PHONY: lanes
.SECONDARY: $(foreach count,$(LANES_COUNTS),$(LANES_DIR)/$(count)/rtl/$(TOP).sv $(LANES_DIR)/$(count)/synth.v \
              $(LANES_DIR)/$(count)/root/flow/settings.tcl)

# ----------------------------------------------------------------------------
# RTL copy and synthesis
# ----------------------------------------------------------------------------
# The top is copied with its LANES default changed, and synthesis runs the
# recipe of tools.mk on the copy with the rest of the RTL as it stands.
$(LANES_DIR)/%/rtl/$(TOP).sv: $(LANES_TOP_RTL)
	@mkdir -p $(@D)
	sed 's/^\( *parameter int LANES *= *\)[0-9][0-9]*/\1$*/' $< > $@.new
	@grep -q "^ *parameter int LANES *= *$*$$" $@.new || { echo "no LANES default in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(LANES_DIR)/%/synth.v: $(LANES_DIR)/%/rtl/$(TOP).sv $(RTL) tools/synth.tcl
	$(MAKE) --no-print-directory BUILD=$(LANES_DIR)/$* THREADS=$(LANES_THREADS) \
	  RTL="$(filter-out $(LANES_TOP_RTL),$(RTL)) $<" $@

# ----------------------------------------------------------------------------
# Layout to detailed placement
# ----------------------------------------------------------------------------
# The committed flow runs as it is at the lane count of flow/settings.tcl.
# Any other count runs a copy of flow/ in the trial folder whose settings
# differ only in that count, since every stage reads them by a relative path.
$(LANES_DIR)/%/root/flow/settings.tcl: flow/settings.tcl scripts/lane_trial.py $(wildcard flow/*)
	rm -rf $(LANES_DIR)/$*/root
	mkdir -p $(LANES_DIR)/$*/root
	cp -r flow $(LANES_DIR)/$*/root/flow
	ln -s $(CURDIR)/constraints $(LANES_DIR)/$*/root/constraints
	$(PYTHON) scripts/lane_trial.py settings $< --lanes $* -o $@
	diff $< $@ || true

$(LANES_DIR)/%/6_dplace.odb: $(LANES_DIR)/%/synth.v $(LANES_DIR)/%/root/flow/settings.tcl
	root=$(LANES_DIR)/$*/root; [ "$*" != "$(LANES_FROZEN)" ] || root=.; \
	$(MAKE) --no-print-directory -C $$root -f flow/stages.mk PNR="$(LANES_PNR)" \
	  LAYOUT_DIR=$(abspath $(@D)) SYNTH_NETLIST=$(abspath $<) dplace

# ----------------------------------------------------------------------------
# Four lanes in an outline sized from utilization
# ----------------------------------------------------------------------------
# The outline follows the rule of the first trial (2:1 core of whole rows
# and sites at 53% of the cells and SRAMs of the floorplan report).
LANES_SIZED_DIR := $(LANES_DIR)/$(LANES_SIZED)_u$(LANES_UTILIZATION)

$(LANES_SIZED_DIR)/root/flow/settings.tcl: flow/settings.tcl scripts/lane_trial.py $(wildcard flow/*) \
                                            $(LANES_DIR)/$(LANES_SIZED)/6_dplace.odb
	rm -rf $(LANES_SIZED_DIR)/root
	mkdir -p $(LANES_SIZED_DIR)/root
	cp -r flow $(LANES_SIZED_DIR)/root/flow
	ln -s $(CURDIR)/constraints $(LANES_SIZED_DIR)/root/constraints
	$(PYTHON) scripts/lane_trial.py settings $< --lanes $(LANES_SIZED) -o $@ \
	  --floorplan $(LANES_DIR)/$(LANES_SIZED)/reports/floorplan.rpt \
	  --utilization $(LANES_UTILIZATION) --lef $(LANES_LEF)
	diff $< $@ || true

$(LANES_SIZED_DIR)/6_dplace.odb: $(LANES_DIR)/$(LANES_SIZED)/synth.v $(LANES_SIZED_DIR)/root/flow/settings.tcl
	mkdir -p $(@D)/synth
	cp $(LANES_DIR)/$(LANES_SIZED)/synth.v $(@D)/synth.v
	cp $(LANES_DIR)/$(LANES_SIZED)/synth/cells.txt $(@D)/synth/cells.txt
	$(MAKE) --no-print-directory -C $(@D)/root -f flow/stages.mk PNR="$(LANES_PNR)" \
	  LAYOUT_DIR=$(abspath $(@D)) SYNTH_NETLIST=$(abspath $(@D)/synth.v) dplace

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
lanes: $(addsuffix /6_dplace.odb,$(LANES_FOLDERS))
	$(PYTHON) scripts/lane_trial.py report $(LANES_FOLDERS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --macro $(SRAM) --target $(LANES_TARGET) > $(LANES_DIR)/lanes.txt
	@cat $(LANES_DIR)/lanes.txt
