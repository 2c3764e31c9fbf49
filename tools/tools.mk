# ============================================================================
# tools.mk  Tool commands and the recipes that run them
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM    := RM_IHPSG13_2P_256x32_c2_bm_bist

SYNTH   := gatesyn
PNR     := laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM     := poppy sim

# Timers of the clock-tree and power figures. Power stays in OpenROAD, whose
# total agrees with sign-off's, because laypnr puts the flops' internal power
# a third lower (README.rst, section 6).
CLOCK_TREE_TOOL := laypnr
POWER_TOOL      := openroad

# Simulator command lines of the own checks; the caller fills in {top} and
# {seed}. Netlists run with the cells' timing blocks left out.
SIM_CHECK   := $(SIM) --threads $(THREADS) --top {top} --seed {seed}
SIM_NETLIST := $(SIM_CHECK) -nospecify
sim_check    = $(subst {seed},1,$(subst {top},$(1),$(SIM_CHECK)))

# The kit's SRAM model keeps its functional branch behind FUNCTIONAL. The
# other branch feeds the memory from the delayed nets of its timing checks,
# which a run without timing blocks leaves to the simulator.
SIM_SRAM_FUNCTIONAL := -DFUNCTIONAL

# Reports in a simulator log, as extended regular expressions: any error,
# and a failed assertion, whose next line gives its time and scope.
SIM_ERROR         := ^ERROR:
SIM_ASSERT_FAILED := ^ERROR: .*: \[ProcAssertFail\] concurrent assertion failed
SIM_ASSERT_SCOPE  := ^ +Time: [0-9]+ +Scope:

# Single-threaded runs, for checks that run several jobs side by side
SIM_SINGLE         := $(SIM) --threads 1 --top {top} --seed 1
SIM_SINGLE_NETLIST := $(SIM_SINGLE) -nospecify

# Activity of one scope from a start time in ticks (ps) to the end of the
# run, written as SAIF; the caller fills in {saif}, {scope} and {from}.
SIM_ACTIVITY       := --activity {saif} --activity-scope {scope} --activity-from {from}
EQCHECK := eqcheck

SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR    := $(BUILD)/synth
SYNTH_LIKE   ?=
SYNTH_INPUTS := tools/synth.tcl $(RTL) $(SDC_FUNC) $(SDC_COMMON) /opt/signoff/sdc.tcl $(SYNTH_LIKE)

# The stamp is rewritten only when the tool, the file list or a file's content
# changes, so a fresh checkout or a touched file does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo $(TOP) $(RTL); sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_LIKE=$(SYNTH_LIKE) $(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/$(TOP).v $@
	grep -h "FLOW-040\|MAP-\|SEQ-\|OUT-" $(SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Each run of the testbench in the simulator, by the plusargs of the design
# description.
# Unlike the sign-off bench, the simulator runs in four states, so an x that
# reaches an assertion or a check fails the run. These runs also bind the
# checks that reach inside the DUT (BENCH_PROBES, tb/checks.mk).
SIM_DIR   := $(BUILD)/sim
SIM_FILES := tools/kadina_cap_tb.f

sim: $(RTL) $(BENCH_FILES) $(SIM_FILES) $(BENCH_PROBES)
	@mkdir -p $(SIM_DIR)
	@set -e; index=0; while read -r words; do \
	  index=$$((index + 1)); \
	  echo "sim run $$index: $$words"; \
	  $(SIM) -f $(SIM_FILES) $(BENCH_PROBES) --top $(BENCH_TOP) --seed 1 $$words +period_ns=$(PERIOD_NS) \
	    > $(SIM_DIR)/run$$index.log 2>&1 || { grep -m 6 -A 1 "ERROR\|BENCH FAIL" $(SIM_DIR)/run$$index.log; exit 1; }; \
	  tail -1 $(SIM_DIR)/run$$index.log | grep -qx "BENCH PASS" || { tail -20 $(SIM_DIR)/run$$index.log; exit 1; }; \
	done < $(SIM_DIR)/plusargs.txt

$(SIM_DIR)/plusargs.txt: $(DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["plusargs"], sep="\n")' > $@

sim: $(SIM_DIR)/plusargs.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with the inputs one level down. The
# scan outputs are taken off both sides, and scan_en is held at 0. The netlist
# must agree whatever an x of the reference holds.
EQ_DIR     := $(BUILD)/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)

.SECONDEXPANSION:
equiv: $$(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(TOP) $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@KIT@|$(KIT)|g' -e 's|@SRAM@|$(SRAM)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status

# The same proof against the word-level design that synthesis writes
# beside the netlist (words.v), for a netlist whose arithmetic another
# build made. EQ_HINTS names the folders of synthesis stages that guide
# the search, and EQ_WALL its budget in seconds.
EQW_DIR  := $(BUILD)/eqcheck_words
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_WALL  ?= 1800

equiv-words: $$(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQW_DIR)
	mkdir -p $(EQW_DIR)/in
	python3 tools/strip_ports.py $(TOP) $(SYNTH_DIR)/words.v $(EQW_DIR)/in/words.v scan_out
	python3 tools/strip_ports.py $(TOP) $(EQ_NETLIST) $(EQW_DIR)/in/net.v scan_out
	index=0; for folder in $(EQ_HINTS); do index=$$((index + 1)); cp -r $$folder $(EQW_DIR)/in/hints$$index; done
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@KIT@|$(KIT)|g' -e 's|@SRAM@|$(SRAM)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@WALL@|$(EQ_WALL)|g' -e "s|@HINTS@|$$(cd $(EQW_DIR) && ls -d in/hints* | sed "s/.*/'&'/" | paste -sd, -)|" \
	  tools/eqcheck_words.yaml > $(EQW_DIR)/job.yaml
	cd $$(realpath $(EQW_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status

.PHONY: FORCE sim equiv equiv-words
FORCE:

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------
# The tools come with the machine: a missing one stops the build at once.
tools:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(EQCHECK) signoff verilator; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(firstword $(PNR)) --version | head -1
	@$(firstword $(SIM)) --version | head -1
	@$(EQCHECK) --version | head -1

.PHONY: tools
