# ============================================================================
# stages.mk  Layout stages from floorplan to placed design
# ============================================================================

LAYOUT_DIR    ?= build/kadina_cap
SYNTH_NETLIST ?= $(LAYOUT_DIR)/synth.v
SDC_FUNC      ?= constraints/kadina_cap_func.sdc
SDC_COMMON    ?= constraints/kadina_cap_common.sdc
PNR           ?= $(error PNR names the layout tool; tools/tools.mk sets it)
OPENROAD      ?= openroad
PYTHON        ?= python3

export LAYOUT_DIR SYNTH_NETLIST SDC_FUNC

PLACED_DEF     := $(LAYOUT_DIR)/placed.def
LAYOUT_NETLIST := $(LAYOUT_DIR)/placed.v
CI_LAYOUT       := place
CI_LAYOUT_CHECK := check-layout check-layout-faults

STAMPS  := $(LAYOUT_DIR)/stamps
LOGS    := $(LAYOUT_DIR)/logs
PICTURE := runs/kadina_cap_placed.png

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FUNC) $(SDC_COMMON)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the tool's version and the hashes of its inputs, and
# is rewritten only when one of them changes, so a stage reruns on new
# content, never on a new date. The stamp waits for the outputs of the stage
# before it, whose content it hashes too.
define layout_stamp
	@mkdir -p $(@D)
	@{ echo "$(PNR)"; $(firstword $(PNR)) -version 2>&1 | head -1; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)) inputs changed"; fi
endef

define layout_run
	@mkdir -p $(LOGS)
	$(PNR) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

FLOORPLAN_INPUTS := flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST)
PDN_INPUTS       := flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
SCAN_INPUTS      := flow/scan_insert.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb
GPLACE_INPUTS    := flow/global_place.tcl flow/checks.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_scan.odb
STITCH_INPUTS    := flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_gplace.odb
DPLACE_INPUTS    := flow/detail_place.tcl flow/checks.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_stitch.odb
PICTURE_INPUTS   := flow/picture.tcl flow/settings.tcl $(PLACED_DEF)

$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS) layout-force
	$(call layout_stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/pdn.sha256: $(PDN_INPUTS) layout-force
	$(call layout_stamp,$(PDN_INPUTS))
$(STAMPS)/scan.sha256: $(SCAN_INPUTS) layout-force
	$(call layout_stamp,$(SCAN_INPUTS))
$(STAMPS)/gplace.sha256: $(GPLACE_INPUTS) layout-force
	$(call layout_stamp,$(GPLACE_INPUTS))
$(STAMPS)/stitch.sha256: $(STITCH_INPUTS) layout-force
	$(call layout_stamp,$(STITCH_INPUTS))
$(STAMPS)/dplace.sha256: $(DPLACE_INPUTS) layout-force
	$(call layout_stamp,$(DPLACE_INPUTS))
$(STAMPS)/picture.sha256: $(PICTURE_INPUTS) layout-force
	$(call layout_stamp,$(PICTURE_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(STAMPS)/floorplan.sha256
	$(call layout_run,flow/floorplan.tcl,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call layout_run,flow/pdn.tcl,pdn)

$(LAYOUT_DIR)/3_scan.odb: $(STAMPS)/scan.sha256
	$(call layout_run,flow/scan_insert.tcl,scan)

$(LAYOUT_DIR)/4_gplace.odb: $(STAMPS)/gplace.sha256
	$(call layout_run,flow/global_place.tcl,gplace)

$(LAYOUT_DIR)/5_stitch.odb: $(STAMPS)/stitch.sha256
	$(call layout_run,flow/scan_stitch.tcl,stitch)

$(LAYOUT_DIR)/6_dplace.odb $(PLACED_DEF) $(LAYOUT_NETLIST) &: $(STAMPS)/dplace.sha256
	$(call layout_run,flow/detail_place.tcl,dplace)
	@cat $(LAYOUT_DIR)/reports/dplace.rpt

# The picture is drawn by the open tool from the DEF.
$(PICTURE): $(STAMPS)/picture.sha256
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
scan:      $(LAYOUT_DIR)/3_scan.odb
gplace:    $(LAYOUT_DIR)/4_gplace.odb
stitch:    $(LAYOUT_DIR)/5_stitch.odb
dplace:    $(LAYOUT_DIR)/6_dplace.odb
place:     dplace
picture:   $(PICTURE)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
FLOORPLAN_DEF := $(LAYOUT_DIR)/1_floorplan.def

check-layout: $(PLACED_DEF) $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_layout.py $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) --settings flow/settings.tcl

# Every check is seen to fail: the layout checker on damaged copies of the
# DEFs and settings, the placement checks on a damaged database.
check-layout-faults: $(PLACED_DEF) $(FLOORPLAN_DEF) $(LAYOUT_DIR)/4_gplace.odb
	$(PYTHON) tests/cases/layout/layout_faults.py --placed $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) \
	  --settings flow/settings.tcl --work $(LAYOUT_DIR)/faults
	@mkdir -p $(LOGS)
	$(PNR) tests/cases/layout/placement_faults.tcl > $(LOGS)/placement_faults.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|passed,.*failed" $(LOGS)/placement_faults.log; exit $$status

.PHONY: floorplan pdn scan gplace stitch dplace place picture check-layout check-layout-faults layout-force
layout-force:
