# ------------------------------------------------------------------------------
# eco.mk : release 1.2 stop-and-resume ECO on the routed release 1.1 layout
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# rtl/, tb/, model/ and tests/ keep the frozen release; the ECO's changes are
# the patches below, applied in name order to a copy under build/.
ECO_DIR      ?= build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_TREES     = rtl tb model tests design.json
ECO_RTL_FILES = $(ECO_SRC)/rtl/jfe_pkg.sv $(filter-out $(ECO_SRC)/rtl/jfe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-src eco-synth

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) eco/eco.mk eco/design_json.py $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),)

# A patch that no longer applies stops the build with its name
$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch no longer applies"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, with the release's own script and settings
eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_FLOW_DIR)/1_synth.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The netlist edits are laid out on a copy of the routed release database.
# The flow's own rules then make the sign-off's database, the GDS and the
# picture in the ECO's folder. That make is told to take the ECO's routed
# database as it stands, so that it runs no release stage there, and it
# leaves these rules out.
ECO_RELEASE_DIR ?= $(FLOW_DIR)
ECO_EDITS       ?= $(ECO_FLOW_DIR)/eco_edits.tcl
ECO_SPEF_DIR    ?=
ECO_LAYOUT_TCL   = eco/eco_layout.tcl flow/setup.tcl flow/checks.tcl flow/route.tcl flow/scan.tcl flow/report.tcl

ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
.PHONY: eco-layout eco-gds

$(ECO_FLOW_DIR)/5_3_release.odb: $(ECO_RELEASE_DIR)/5_3_eco.odb
	@mkdir -p $(dir $@)
	cp $(ECO_RELEASE_DIR)/scan_chains.txt $(ECO_FLOW_DIR)/release_scan_chains.txt
	cp $< $@

# The edits file is made by its own target, or named on the command line
ifeq ($(ECO_EDITS),$(ECO_FLOW_DIR)/eco_edits.tcl)
ECO_EDITS_SOURCE = eco-edits
else
ECO_EDITS_SOURCE = $(ECO_EDITS)
endif

$(ECO_FLOW_DIR)/layout.stamp: $(ECO_FLOW_DIR)/5_3_release.odb FORCE | $(ECO_EDITS_SOURCE)
	$(call stamp,$(ECO_FLOW_DIR)/5_3_release.odb $(ECO_FLOW_DIR)/release_scan_chains.txt $(ECO_EDITS) \
	    $(ECO_LAYOUT_TCL) $(STDCELL_LIBS) $(CONSTRAINTS) $(wildcard $(ECO_SPEF_DIR)/*.spef),)

$(ECO_FLOW_DIR)/5_3_functional.odb: $(ECO_FLOW_DIR)/layout.stamp
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_FROM=5_3_release ECO_TO=5_3_functional ECO_EDITS=$(ECO_EDITS) \
	    ECO_CHAINS_FROM=$(ECO_FLOW_DIR)/release_scan_chains.txt ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	    $(LAYOUT) -log $(ECO_FLOW_DIR)/5_3_functional.log eco/eco_layout.tcl

# Timing repair on the routed functional stage, timed with the hand-off's
# extraction of that stage, one file a corner
ECO_TIMING_SPEF = $(ECO_FLOW_DIR)/parasitics_functional
ECO_TIMING_TCL  = eco/eco_timing.tcl flow/setup.tcl flow/checks.tcl flow/route.tcl flow/scan.tcl flow/report.tcl

$(ECO_TIMING_SPEF)/slow.spef: $(ECO_FLOW_DIR)/5_3_functional.odb eco/eco_parasitics.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_FROM=5_3_functional ECO_SPEF_OUT=$(ECO_TIMING_SPEF) FLOW_CORNERS=slow \
	    $(EXTRACT) -log $(ECO_FLOW_DIR)/parasitics_functional.log eco/eco_parasitics.tcl

$(ECO_FLOW_DIR)/timing.stamp: $(ECO_FLOW_DIR)/5_3_functional.odb FORCE
	$(call stamp,$(ECO_FLOW_DIR)/5_3_functional.odb $(ECO_TIMING_SPEF)/slow.spef $(ECO_TIMING_TCL) \
	    $(STDCELL_LIBS) $(CONSTRAINTS),)

$(ECO_FLOW_DIR)/timing.stamp: $(ECO_TIMING_SPEF)/slow.spef

$(ECO_FLOW_DIR)/5_3_eco.odb: $(ECO_FLOW_DIR)/timing.stamp
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_FROM=5_3_functional ECO_TO=5_3_eco ECO_SPEF_DIR=$(ECO_TIMING_SPEF) \
	    $(LAYOUT) -log $(ECO_FLOW_DIR)/5_3_eco.log eco/eco_timing.tcl

eco-layout: $(ECO_FLOW_DIR)/5_3_eco.odb

eco-gds: eco-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/eco.stamp \
	    $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds $(ECO_FLOW_DIR)/$(DESIGN_TOP).png
endif

# Functional edits of the routed release, as a Tcl script for the layout
# stage, in two parts. eco/hooks.py inserts small gates at the change points
# of the RTL patch: a copy of the release RTL with the change points' signals
# kept is synthesized, each kept signal is matched to the routed nets that
# carry it, with a proof, and the new function replaces the old there, so
# that the logic behind it stays. eco/derive_patch.py then copies from the
# new synthesis the cones of the sinks that the hooks leave changed (the new
# registers' next state among them), against the netlist with the hooks
# applied. Every reused net and every sink left as it was is proved equal to
# the new synthesis. The routed stage writes its netlist from the database in
# the same session, so that netlist stands for the database. Neither it nor
# the release synthesis is a make prerequisite here, so that these rules
# never rebuild the layout.
ECO_ROUTED   = $(FLOW_DIR)/5_3_eco
ECO_KEPT_DIR = $(ECO_DIR)/kept
ECO_DERIVE  ?= --no-rewire --prove-sinks --prove-reuse --vector-sets 2
ECO_LIBERTY  = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) \
               $(filter %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
ECO_LIB_ARGS = $(foreach lib,$(ECO_LIBERTY),--liberty $(lib))

.PHONY: eco-edits

# Release RTL with the change points kept, and its synthesis
$(ECO_KEPT_DIR)/kept_synth.v: eco/hooks.py $(RTL_FILES)
	rm -rf $(ECO_KEPT_DIR)/rtl
	$(PYTHON) eco/hooks.py --write-kept-rtl rtl $(ECO_KEPT_DIR)/rtl
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_KEPT_DIR)/flow \
	    RTL_FILES="$(ECO_KEPT_DIR)/rtl/jfe_pkg.sv $$(ls $(ECO_KEPT_DIR)/rtl/*.sv | grep -v '/jfe_pkg.sv$$' | LC_ALL=C sort | tr '\n' ' ')" \
	    $(ECO_KEPT_DIR)/flow/1_synth.v
	cp $(ECO_KEPT_DIR)/flow/1_synth.v $@

# Gates at the change points
$(ECO_FLOW_DIR)/hook_edits.tcl: $(ECO_KEPT_DIR)/kept_synth.v $(ECO_FLOW_DIR)/1_synth.v eco/hooks.py eco/derive_patch.py
	$(PYTHON) eco/hooks.py --kept $(ECO_KEPT_DIR)/kept_synth.v --routed $(ECO_ROUTED).v --new $(ECO_FLOW_DIR)/1_synth.v \
	    $(ECO_LIB_ARGS) --tcl $@ --report $(ECO_FLOW_DIR)/hook_edits.txt

# The routed netlist with the hooks applied
$(ECO_FLOW_DIR)/hooked.v: $(ECO_FLOW_DIR)/hook_edits.tcl eco/apply_edits.tcl
	ECO_FROM=5_3_eco ECO_EDITS=$(abspath $<) ECO_NETLIST=$@ FLOW_CORNERS=slow \
	    $(LAYOUT) -log $(ECO_FLOW_DIR)/hooked.log eco/apply_edits.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/hooked.log; exit 1; }

# The sinks left changed, then both parts in one script
$(ECO_FLOW_DIR)/eco_edits.tcl $(ECO_FLOW_DIR)/eco_edits.txt &: $(ECO_FLOW_DIR)/hooked.v $(ECO_FLOW_DIR)/hook_edits.tcl \
        eco/derive_patch.py
	TMPDIR=/tmp $(PYTHON) eco/derive_patch.py --new $(ECO_FLOW_DIR)/1_synth.v --routed $(ECO_FLOW_DIR)/hooked.v \
	    --old $(FLOW_DIR)/1_synth.v $(ECO_LIB_ARGS) $(ECO_DERIVE) \
	    --tcl $(ECO_FLOW_DIR)/residue_edits.tcl --report $(ECO_FLOW_DIR)/eco_edits.txt
	cat $(ECO_FLOW_DIR)/hook_edits.tcl $(ECO_FLOW_DIR)/residue_edits.tcl > $(ECO_FLOW_DIR)/eco_edits.tcl

eco-edits: eco-synth
	$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/eco_edits.tcl

include tools/eco_equiv.mk

# ------------------------------------------------------------------------------
# Stop and resume sweep
# ------------------------------------------------------------------------------
# The sign-off's stop testbench runs a selection. This sweep stops the stop
# cases at every cycle of their run, runs the other cases with several stops
# at random cycles and repeats the resets and the accesses while stopped. It
# runs outside CI, four runs at a time.
STOP_SWEEP_DIR  ?= $(ECO_DIR)/stop_sweep
STOP_SWEEP_JOBS ?= 4

.PHONY: eco-stop-sweep

eco-stop-sweep: eco-src
	$(PYTHON) eco/stop_sweep.py --src $(ECO_SRC) --out $(STOP_SWEEP_DIR) --jobs $(STOP_SWEEP_JOBS)

# ------------------------------------------------------------------------------
# Hand-off views of the ECO's layout
# ------------------------------------------------------------------------------
# The flow's view rules run in the ECO's folder, and the timing views cut the
# scan data pins (eco/handoff_liberty.tcl). The rule below replaces the
# flow's, so its target and prerequisites stay the same. The scan description
# takes the release's chain ends, which the stitch leaves in place; the
# read-back traces every chain end to end in the ECO's netlist.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff

ifeq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc
	HANDOFF_STEP=liberty FLOW_CORNERS=$(firstword $(subst _, ,$*)) \
	    $(LAYOUT) -log $(HANDOFF_WORK)/liberty_$*.log eco/handoff_liberty.tcl
endif

.PHONY: eco-handoff eco-handoff-bad

eco-handoff: eco-gds
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    -o $(ECO_FLOW_DIR)/eco.stamp -o $(ECO_FLOW_DIR)/5_3_eco.odb flow-handoff-check

eco-handoff-bad: eco-gds
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    HANDOFF_BAD=$(ECO_DIR)/handoff_bad -o $(ECO_FLOW_DIR)/eco.stamp -o $(ECO_FLOW_DIR)/5_3_eco.odb flow-handoff-bad
