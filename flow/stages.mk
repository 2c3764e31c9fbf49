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
FINAL_DEF      := $(LAYOUT_DIR)/final.def
FINAL_GDS      := $(LAYOUT_DIR)/final.gds
LAYOUT_NETLIST := $(LAYOUT_DIR)/placed.v
FINAL_NETLIST  := $(LAYOUT_DIR)/final.v
CI_LAYOUT       := place
CI_LAYOUT_CHECK := check-layout check-layout-faults

STAMPS  := $(LAYOUT_DIR)/stamps
LOGS    := $(LAYOUT_DIR)/logs
PICTURE := runs/kadina_cap_layout.png

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STDCELL_GDS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds
GDS_MAP        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_LEFS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef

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
DPLACE_INPUTS    := flow/detail_place.tcl flow/spares.tcl flow/checks.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_stitch.odb
CTS_INPUTS       := flow/cts.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_dplace.odb
GROUTE_INPUTS    := flow/global_route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_cts.odb
DROUTE_INPUTS    := flow/detail_route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/8_groute.odb
ECO_INPUTS       := flow/eco.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/9_droute.odb
FINISH_INPUTS    := flow/finish.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/10_eco.odb
GDS_INPUTS       := flow/stream_gds.py flow/fill.py $(LAYOUT_DIR)/final.def
PICTURE_INPUTS   := flow/picture.tcl flow/settings.tcl $(FINAL_DEF)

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
$(STAMPS)/cts.sha256: $(CTS_INPUTS) layout-force
	$(call layout_stamp,$(CTS_INPUTS))
$(STAMPS)/groute.sha256: $(GROUTE_INPUTS) layout-force
	$(call layout_stamp,$(GROUTE_INPUTS))
$(STAMPS)/droute.sha256: $(DROUTE_INPUTS) layout-force
	$(call layout_stamp,$(DROUTE_INPUTS))
$(STAMPS)/eco.sha256: $(ECO_INPUTS) layout-force
	$(call layout_stamp,$(ECO_INPUTS))
$(STAMPS)/finish.sha256: $(FINISH_INPUTS) layout-force
	$(call layout_stamp,$(FINISH_INPUTS))
$(STAMPS)/gds.sha256: $(GDS_INPUTS) layout-force
	$(call layout_stamp,$(GDS_INPUTS))
$(STAMPS)/picture.sha256: $(PICTURE_INPUTS) layout-force
	$(call layout_stamp,$(PICTURE_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Release 1.2's checks run as these targets in a second make on the ECO's
# layout folder (ECO_VARIANT, eco/eco.mk), where the stages up to the
# timing ECO are never built: its 10_eco.odb and layout check DEF come from
# the metal-only ECO alone, also in makes that the checks start in turn.
ifndef ECO_VARIANT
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

$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/7_cts.def &: $(STAMPS)/cts.sha256
	$(call layout_run,flow/cts.tcl,cts)
	@cat $(LAYOUT_DIR)/reports/cts.rpt

$(LAYOUT_DIR)/8_groute.odb: $(STAMPS)/groute.sha256
	$(call layout_run,flow/global_route.tcl,groute)
	@cat $(LAYOUT_DIR)/reports/groute.rpt

$(LAYOUT_DIR)/9_droute.odb: $(STAMPS)/droute.sha256
	$(call layout_run,flow/detail_route.tcl,droute)
	@grep -c "violation type" $(LAYOUT_DIR)/reports/droute_drc.rpt 2>/dev/null || true

$(LAYOUT_DIR)/10_eco.odb: $(STAMPS)/eco.sha256
	$(call layout_run,flow/eco.tcl,eco)
endif

FINAL_VIEWS := $(LAYOUT_DIR)/final.odb $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_DIR)/final.sdc $(LAYOUT_DIR)/final.spef
$(FINAL_VIEWS) &: $(STAMPS)/finish.sha256
	$(call layout_run,flow/finish.tcl,finish)

# The GDS is merged by the open tool from the routed DEF and the kit's cells,
# then filled to the kit's density rules.
MERGED_GDS := $(LAYOUT_DIR)/merged.gds

$(FINAL_GDS): $(STAMPS)/gds.sha256
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(FINAL_DEF) $(MERGED_GDS) --top $(TOP) --map $(GDS_MAP) \
	  $(addprefix --lef ,$(GDS_LEFS)) --cells $(STDCELL_GDS) --cells $(SRAM_GDS) \
	  > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log
	$(KLAYOUT_PYTHON) flow/fill.py $(MERGED_GDS) $@ --top $(TOP) --threads $(THREADS) \
	  > $(LOGS)/fill.log 2>&1 || { tail -20 $(LOGS)/fill.log; exit 1; }
	@tail -1 $(LOGS)/fill.log

# ----------------------------------------------------------------------------
# Antenna decks, outside CI
# ----------------------------------------------------------------------------
# The kit's antenna deck and a stricter copy of it, in which a diode protects
# a gate only from the metal level at which the two are joined. Each prints
# its markers by rule; a deck that stops before its report fails the target.
# The decks take the report's path from the GDS's folder, so both are absolute.
ANTENNA_DIR  := $(LAYOUT_DIR)/antenna
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

antenna-decks: $(FINAL_GDS)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(ANTENNA_DIR)/strict.drc
	@cmp -s $(ANTENNA_DECK) $(ANTENNA_DIR)/strict.drc && { echo "the strict copy equals the kit's deck"; exit 1; } || true
	@rm -f $(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb
	@for deck in kit strict; do \
	  file=$(ANTENNA_DECK); [ $$deck = kit ] || file=$(ANTENNA_DIR)/strict.drc; \
	  nice klayout -b -r $$file -rd input=$(abspath $(FINAL_GDS)) -rd topcell=$(TOP) -rd threads=$(THREADS) \
	    -rd report=$(abspath $(ANTENNA_DIR))/$$deck.lyrdb > $(ANTENNA_DIR)/$$deck.log 2>&1 & \
	done; wait
	@for deck in kit strict; do \
	  [ -s $(ANTENNA_DIR)/$$deck.lyrdb ] || { echo "$$deck deck wrote no report: $(ANTENNA_DIR)/$$deck.log"; exit 1; }; \
	  echo "$$deck deck: $$(grep -c '<item>' $(ANTENNA_DIR)/$$deck.lyrdb) markers"; \
	  grep -o "<category>[^<]*</category>" $(ANTENNA_DIR)/$$deck.lyrdb | sed 's/<[^>]*>//g' | sort | uniq -c; \
	done

# Hand-off views, one corner a session, on the extraction with the fill
FILL_TIMING_DIR ?= $(LAYOUT_DIR)/fill_timing
FILL_EXTRACTED  := $(FILL_TIMING_DIR)/extracted
VIEW_SPEFS      := $(foreach name,final final_fast final_typical,$(FILL_EXTRACTED)/$(name).spef)
VIEW_INPUTS := flow/views.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/final.odb $(VIEW_SPEFS)
VIEW_FILES  := $(LAYOUT_DIR)/views/kadina_cap.lef $(foreach corner,slow fast typical,$(LAYOUT_DIR)/views/kadina_cap_$(corner).lib)

$(STAMPS)/views.sha256: $(VIEW_INPUTS) layout-force
	$(call layout_stamp,$(VIEW_INPUTS))

$(VIEW_FILES) &: $(STAMPS)/views.sha256
	@for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_SPEF_DIR=$(FILL_EXTRACTED) $(PNR) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(VIEW_FILES)

# The picture is drawn by the open tool from the DEF.
$(PICTURE): $(STAMPS)/picture.sha256
	@mkdir -p $(@D) $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$(FINAL_DEF) $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
scan:      $(LAYOUT_DIR)/3_scan.odb
gplace:    $(LAYOUT_DIR)/4_gplace.odb
stitch:    $(LAYOUT_DIR)/5_stitch.odb
dplace:    $(LAYOUT_DIR)/6_dplace.odb
place:     dplace
cts:       $(LAYOUT_DIR)/7_cts.odb
groute:    $(LAYOUT_DIR)/8_groute.odb
droute:    $(LAYOUT_DIR)/9_droute.odb
timing-eco: $(LAYOUT_DIR)/10_eco.odb
finish:    $(FINAL_DEF)
gds:       $(FINAL_GDS)
views:     $(VIEW_FILES)
layout:    gds views
picture:   $(PICTURE)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
FLOORPLAN_DEF := $(LAYOUT_DIR)/1_floorplan.def

check-layout: $(PLACED_DEF) $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_layout.py $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) --settings flow/settings.tcl $(CHECK_LAYOUT_OPTIONS)

# Every check is seen to fail: the layout checker on damaged copies of the
# DEFs and settings, the placement checks on a damaged database.
check-layout-faults: $(PLACED_DEF) $(FLOORPLAN_DEF) $(LAYOUT_DIR)/4_gplace.odb
	$(PYTHON) tests/cases/layout/layout_faults.py --placed $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) \
	  --settings flow/settings.tcl --work $(LAYOUT_DIR)/faults
	@mkdir -p $(LOGS)
	$(PNR) tests/cases/layout/placement_faults.tcl > $(LOGS)/placement_faults.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|passed,.*failed" $(LOGS)/placement_faults.log; exit $$status

.PHONY: floorplan pdn scan gplace stitch dplace place cts groute droute timing-eco finish gds views layout picture check-layout check-layout-faults layout-force antenna-decks
layout-force:
