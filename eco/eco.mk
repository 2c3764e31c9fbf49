# ============================================================================
# eco.mk  Release 1.2 echo freeze on release 1.1.1's routed block
# ============================================================================

ECO_BUILD          := build/$(TOP)_eco
ECO_SRC            := $(ECO_BUILD)/src
ECO_DESIGN         := eco/$(TOP)_eco.json
ECO_CONFIG         := signoff/$(TOP)_eco.toml
ECO_DENSITY_CONFIG := signoff/$(TOP)_eco_density.toml
ECO_PATCHES        := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED         := $(RTL) model/cap_model.py model/gen_cases.py tb/kadina_cap_tb.sv tb/decision_latency_check.sv
ECO_RELEASE        := 4686f6a

# The ECO's checks run as the same targets in a second make, on the patched
# copy and the ECO's layout folder. The layout stages before the ECO are
# never built there: the ECO database stands as made.
ECO_VARS := ECO_VARIANT=1 DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_BUILD) \
            CONFIG=$(ECO_CONFIG) DENSITY_CONFIG=$(ECO_DENSITY_CONFIG) SIM_FILES=$(ECO_SRC)/files.f \
            DFT_DIR=$(ECO_BUILD)/dft POWER_DIR=$(ECO_BUILD)/power MBIST_DIR=$(ECO_BUILD)/mbist_power \
            BENCH_DIR=$(ECO_BUILD)/bench BENCH_PROBES=$(ECO_SRC)/tb/decision_latency_check.sv \
            SRAM_MODEL_DIR=$(ECO_BUILD)/sram_model VIEWS_DIR=views \
            PIN_RELEASE=$(ECO_RELEASE) PLACED_DEF=$(ECO_BUILD)/layout_check.def NO_TREE_DEF=$(BUILD)/placed.def \
            FLOORPLAN_DEF=$(BUILD)/1_floorplan.def CHECK_LAYOUT_OPTIONS=--eco \
            SYNTH_LIKE=$(SYNTH_DIR)/choices.txt
ECO_MAKE := $(MAKE) --no-print-directory $(ECO_VARS) -o $(ECO_BUILD)/10_eco.odb -o $(ECO_BUILD)/layout_check.def

# Own checks of the ECO's routed block. The fault cases of the check scripts
# stay with release 1.1.1, whose layout they damage.
ECO_ROUTED_CHECKS := check-layout scan-shift reset-x latency isolation power gating-share \
                     clock-tree paths check-feed-points lef-check liberty-readback bist-pins lef-pins \
                     mbist-power fill-timing fill-timing-signoff

.PHONY: eco eco-src eco-synth eco-signoff eco-equiv eco-sim eco-bench eco-latency-unmended eco-links eco-links-fault \
        eco-cone eco-cone-fault eco-layers eco-layers-fault eco-picture eco-points eco-points-fault

ifndef ECO_VARIANT

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen sources are copied and patched, and the vectors are written
# again by the patched model and generator. The copy is made again only
# when a patch or a copied file changes.
ECO_STAMP := $(ECO_SRC)/inputs.sha256

$(ECO_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) tools/kadina_cap_tb.f > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_SRC)/done ]; then rm $@.new; else mv $@.new $@; rm -f $(ECO_SRC)/done; fi

$(ECO_SRC)/done: $(ECO_STAMP)
	find $(ECO_SRC) -mindepth 1 ! -name inputs.sha256 -delete
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^tb/kadina_cap_tb.sv|$(ECO_SRC)/tb/kadina_cap_tb.sv|' tools/kadina_cap_tb.f > $(ECO_SRC)/files.f
	@tail -3 $(ECO_SRC)/gen_cases.log
	touch $@

eco-src: $(ECO_SRC)/done

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# Synthesis builds the patched RTL like release 1.1.1's run, whose choices
# it writes beside the base netlist, so the operators the ECO leaves alone
# keep the structure of the layout they are proved against.
eco-synth: eco-src $(SYNTH_NETLIST)
	$(ECO_MAKE) synth

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------
# The script works on release 1.1.1's routed database and its extraction,
# and writes the ECO's 10_eco.odb. The stages after it are the frozen flow's.
ECO_DB_INPUTS := eco/echo_freeze.tcl eco/decodes.py eco/cone_check.py $(LAYOUT_COMMON) $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final_fast.spef

$(ECO_BUILD)/stamps/echo_freeze.sha256: $(ECO_DB_INPUTS) layout-force
	$(call layout_stamp,$(ECO_DB_INPUTS))

$(ECO_BUILD)/10_eco.odb: $(ECO_BUILD)/stamps/echo_freeze.sha256
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BASE=$(BUILD) LAYOUT_DIR=$(ECO_BUILD) $(PNR) eco/echo_freeze.tcl > $(ECO_BUILD)/logs/echo_freeze.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/echo_freeze.log; exit 1; }
	@tail -4 $(ECO_BUILD)/reports/echo_freeze.rpt

# The layout check reads the ECO's final DEF in place of a placed one.
eco: eco-synth $(ECO_BUILD)/10_eco.odb
	$(ECO_MAKE) finish gds views handoff
	cmp -s $(ECO_BUILD)/final.def $(ECO_BUILD)/layout_check.def || cp $(ECO_BUILD)/final.def $(ECO_BUILD)/layout_check.def

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------
# The ECO's netlist is proved equal to the patched RTL in word-level cells,
# whose products the checker builds itself, with both releases' synthesis
# stages as hints. The patched bench runs on the patched RTL in the
# four-state simulator.
eco-equiv: eco
	$(ECO_MAKE) equiv-words EQ_NETLIST=$(ECO_BUILD)/final.v EQ_HINTS="$(ECO_BUILD)/synth/stages $(SYNTH_DIR)/stages"

eco-sim: eco-src
	$(ECO_MAKE) sim

# Sign-off's checks of the patched sources alone, for CI
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only design,bench --out $(ECO_BUILD)/signoff_bench

# The patched bench's core_reset run on the RTL patch as it stood before
# the decision_latency assertion took its reset term, with today's model
# and bench patches. The bench reads the vectors of eco-src, which the same
# patches write. The target passes only when the run fails, and first on
# that assertion of the RTL.
ECO_LATENCY_UNMENDED := 34ffe0d
ECO_UNMENDED_DIR     := $(ECO_BUILD)/latency_unmended
ECO_UNMENDED_LOG     := $(ECO_UNMENDED_DIR)/core_reset.log

eco-latency-unmended: eco-src
	@rm -rf $(ECO_UNMENDED_DIR)
	@mkdir -p $(ECO_UNMENDED_DIR)
	@git show $(ECO_LATENCY_UNMENDED):eco/rtl.patch > $(ECO_UNMENDED_DIR)/rtl.patch
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_UNMENDED_DIR)
	@for patch in $(ECO_UNMENDED_DIR)/rtl.patch eco/model.patch eco/bench.patch; do \
	  patch -d $(ECO_UNMENDED_DIR) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -e 's|^rtl/|$(ECO_UNMENDED_DIR)/rtl/|' -e 's|^tb/kadina_cap_tb.sv|$(ECO_UNMENDED_DIR)/tb/kadina_cap_tb.sv|' \
	  tools/kadina_cap_tb.f > $(ECO_UNMENDED_DIR)/files.f
	@status=0; $(call bench_run,$(BENCH_TOP)) -f $(ECO_UNMENDED_DIR)/files.f $(ECO_UNMENDED_DIR)/tb/decision_latency_check.sv \
	  +test=core_reset > $(ECO_UNMENDED_LOG) 2>&1 || status=$$?; \
	  grep "^reset sweep" $(ECO_UNMENDED_LOG); \
	  grep -m 1 -A 1 -E '$(SIM_ERROR)|^BENCH (ERROR|FAIL)' $(ECO_UNMENDED_LOG) > $(ECO_UNMENDED_DIR)/first.txt; \
	  cat $(ECO_UNMENDED_DIR)/first.txt; \
	  test $$status -ne 0 \
	    && head -1 $(ECO_UNMENDED_DIR)/first.txt | grep -Eq '$(SIM_ASSERT_FAILED)' \
	    && sed -n 2p $(ECO_UNMENDED_DIR)/first.txt | grep -Eq '$(SIM_ASSERT_SCOPE) $(BENCH_TOP)\.dut\.decision_latency$$' \
	    || { echo "eco-latency-unmended: the RTL of $(ECO_LATENCY_UNMENDED) passed core_reset, or failed first on another check"; exit 1; }
	@echo "eco-latency-unmended: the RTL of $(ECO_LATENCY_UNMENDED) fails decision_latency first, $$(grep -Ec '$(SIM_ASSERT_FAILED)' $(ECO_UNMENDED_LOG)) times, as it must"

# Shift hold of every rewired scan link, on the ECO's extraction. The
# frozen layout has no such links, so the check must fail there.
eco-links: eco
	LAYOUT_DIR=$(ECO_BUILD) $(PNR) eco/scan_links.tcl > $(ECO_BUILD)/logs/scan_links.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/scan_links.log; exit 1; }
	@cat $(ECO_BUILD)/reports/scan_links.rpt

eco-links-fault: $(BUILD)/final.odb
	@if LAYOUT_DIR=$(BUILD) $(PNR) eco/scan_links.tcl > $(ECO_BUILD)/logs/scan_links_fault.log 2>&1; then \
	  echo "eco-links-fault: the check passed the layout without the ECO"; exit 1; \
	fi
	@grep -q "^Error: 0 links, not 14" $(ECO_BUILD)/logs/scan_links_fault.log \
	  || { echo "eco-links-fault: the check failed for another reason"; tail -3 $(ECO_BUILD)/logs/scan_links_fault.log; exit 1; }
	@echo "eco-links-fault: the layout without the ECO fails with $$(grep '^Error' $(ECO_BUILD)/logs/scan_links_fault.log)"

# The layout picture of release 1.2, drawn from the ECO's final DEF
eco-picture: eco
	$(ECO_MAKE) picture PICTURE=runs/kadina_cap_eco_layout.png

# Lane 3's update products, which sign-off's equivalence check leaves
# undecided (signoff/pending), are compared with the reference netlist for
# every value of their cone's 31 inputs. The fault case swaps the outputs of
# two of those inputs' registers in a copy of the routed netlist.
ECO_CONE       := g_lane[3].u_lane.s3_product[*]
ECO_CONE_CHECK := python3 eco/cone_check.py --liberty $(firstword $(SLOW_LIBS)) --registers '$(ECO_CONE)' --processes $(THREADS)

eco-cone: eco
	$(ECO_CONE_CHECK) $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.v

eco-cone-fault: eco
	sed -e 's/\.Q(\\g_lane\[3\]\.u_lane\.s2_error\[0\] )/.Q(SWAPPED )/' \
	    -e 's/\.Q(\\g_lane\[3\]\.u_lane\.s2_error\[1\] )/.Q(\\g_lane[3].u_lane.s2_error[0] )/' \
	    -e 's/\.Q(SWAPPED )/.Q(\\g_lane[3].u_lane.s2_error[1] )/' $(ECO_BUILD)/final.v > $(ECO_BUILD)/cone_fault.v
	@cmp -s $(ECO_BUILD)/final.v $(ECO_BUILD)/cone_fault.v && { echo "eco-cone-fault: the copy was not changed"; exit 1; } || true
	@if $(ECO_CONE_CHECK) $(ECO_BUILD)/synth.v $(ECO_BUILD)/cone_fault.v > $(ECO_BUILD)/logs/cone_fault.log 2>&1; then \
	  echo "eco-cone-fault: the check passed a netlist with two inputs swapped"; exit 1; fi
	@grep -q "^cone_check: FAIL" $(ECO_BUILD)/logs/cone_fault.log \
	  || { echo "eco-cone-fault: the check failed for another reason"; tail -3 $(ECO_BUILD)/logs/cone_fault.log; exit 1; }
	@echo "eco-cone-fault: $$(grep '^cone_check: FAIL' $(ECO_BUILD)/logs/cone_fault.log)"

# Layers of the ECO's filled GDS against release 1.1.1's: only Metal1 to
# Metal5, their vias and their fill may differ. The fault case holds the
# ECO's GDS against 1.1.1's GDS before the fill, whose Activ and TopMetal1
# fill differ.
eco-layers: eco
	$(KLAYOUT_PYTHON) eco/layer_changes.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds --top $(TOP)

eco-layers-fault: eco
	@if $(KLAYOUT_PYTHON) eco/layer_changes.py $(BUILD)/merged.gds $(ECO_BUILD)/final.gds --top $(TOP) \
	  > $(ECO_BUILD)/logs/layers_fault.log 2>&1; then echo "eco-layers-fault: the check passed a GDS without fill"; exit 1; fi
	@grep -q "layers outside Metal1 to Metal5 changed" $(ECO_BUILD)/logs/layers_fault.log \
	  || { echo "eco-layers-fault: the check failed for another reason"; tail -3 $(ECO_BUILD)/logs/layers_fault.log; exit 1; }
	@echo "eco-layers-fault: $$(tail -1 $(ECO_BUILD)/logs/layers_fault.log)"

# Points that sign-off's equivalence check left unproved in the ECO's run.
# Its registers item stays open on a pending row for lane 3's 21 product
# bits, so every other point must be proved. ECO_POINTS names the file of
# another run of the configuration.
ECO_POINTS       := $(ECO_BUILD)/signoff/equiv/points.txt
ECO_POINTS_CHECK := python3 eco/equiv_points.py --register 'g_lane[3].u_lane.s3_product' --bits 21
ECO_POINTS_SEDS  := $(sort $(wildcard tests/cases/equiv/*.sed))

eco-points:
	$(ECO_POINTS_CHECK) $(ECO_POINTS)

eco-points-fault:
	@test -f $(ECO_POINTS) || { echo "eco-points-fault: no $(ECO_POINTS)"; exit 1; }
	@mkdir -p $(ECO_BUILD)/points_faults
	@set -e; for case in $(ECO_POINTS_SEDS); do \
	  copy=$(ECO_BUILD)/points_faults/$$(basename $$case .sed).txt; \
	  sed -f $$case $(ECO_POINTS) > $$copy; \
	  if cmp -s $(ECO_POINTS) $$copy; then echo "eco-points-fault: $$case left the points unchanged"; exit 1; fi; \
	  if $(ECO_POINTS_CHECK) $$copy > $$copy.log 2>&1; then echo "eco-points-fault: the check passed $$case"; exit 1; fi; \
	  grep -q "^equiv_points: FAIL" $$copy.log || { echo "eco-points-fault: $$case failed for another reason"; tail -3 $$copy.log; exit 1; }; \
	  echo "eco-points-fault: $$(basename $$case) fails, as it must"; \
	done

# The proof of the ECO's netlist against the patched RTL ends without an
# answer within its budget (a listed miss, runs/eco.rst section 4). It runs
# last, so every other check has run when it fails the target.
eco-signoff: eco eco-sim eco-links eco-links-fault eco-cone eco-cone-fault eco-layers eco-layers-fault
	$(ECO_MAKE) signoff ROUTED_CHECKS="$(ECO_ROUTED_CHECKS)"
	$(MAKE) --no-print-directory eco-points eco-points-fault
	$(MAKE) --no-print-directory eco-equiv

endif
