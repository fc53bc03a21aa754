# ------------------------------------------------------------------------------
# eco.mk : metal-only ECO on the routed layout
# ------------------------------------------------------------------------------
# A metal-only change of these base layers starts from the routed database of
# the released layout (ECO_BASE_DIR) and a script of netlist edits
# (ECO_EDITS). eco/derive_patch.py writes such a script from the new RTL's
# synthesis: it copies the changed registers' fan-in cones into the routed
# netlist and proves every reused net and unchanged sink equal to the new
# synthesis. The edits are laid out in one stage, the changed paths are
# repaired in a second one timed with the hand-off's extraction, and the
# flow's own rules then make the database, GDS and picture in ECO_DIR.

ECO_DIR       ?= build/eco
ECO_FLOW_DIR   = $(ECO_DIR)/flow
ECO_BASE_DIR  ?= build/flow
ECO_RTL_FILES ?= $(RTL_FILES)
ECO_EDITS     ?= $(ECO_FLOW_DIR)/eco_edits.tcl
ECO_SPEF_DIR  ?=

# ------------------------------------------------------------------------------
# Netlist edits from the new RTL
# ------------------------------------------------------------------------------
ECO_DERIVE  ?= --no-rewire --prove-sinks --prove-reuse --vector-sets 2
ECO_LIBERTY  = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) \
               $(filter %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
ECO_LIB_ARGS = $(foreach lib,$(ECO_LIBERTY),--liberty $(lib))

.PHONY: eco-synth eco-edits eco-layout eco-gds eco-handoff eco-handoff-bad

eco-synth:
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_FLOW_DIR)/1_synth.v

$(ECO_FLOW_DIR)/eco_edits.tcl $(ECO_FLOW_DIR)/eco_edits.txt &: $(ECO_FLOW_DIR)/1_synth.v eco/derive_patch.py
	TMPDIR=/tmp $(PYTHON) eco/derive_patch.py --new $(ECO_FLOW_DIR)/1_synth.v --routed $(ECO_BASE_DIR)/5_3_eco.v \
	    --old $(ECO_BASE_DIR)/1_synth.v $(ECO_LIB_ARGS) $(ECO_DERIVE) \
	    --tcl $(ECO_FLOW_DIR)/eco_edits.tcl --report $(ECO_FLOW_DIR)/eco_edits.txt

eco-edits: eco-synth
	$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/eco_edits.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
ECO_LAYOUT_TCL = eco/eco_layout.tcl flow/setup.tcl flow/checks.tcl flow/route.tcl flow/scan.tcl flow/report.tcl
ECO_TIMING_TCL = eco/eco_timing.tcl flow/setup.tcl flow/checks.tcl flow/route.tcl flow/scan.tcl flow/report.tcl
ECO_TIMING_SPEF = $(ECO_FLOW_DIR)/parasitics_functional

ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(ECO_FLOW_DIR)/5_3_release.odb: $(ECO_BASE_DIR)/5_3_eco.odb
	@mkdir -p $(dir $@)
	cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_FLOW_DIR)/release_scan_chains.txt
	cp $< $@

$(ECO_FLOW_DIR)/layout.stamp: $(ECO_FLOW_DIR)/5_3_release.odb FORCE
	$(call stamp,$(ECO_FLOW_DIR)/5_3_release.odb $(ECO_FLOW_DIR)/release_scan_chains.txt $(ECO_EDITS) \
	    $(ECO_LAYOUT_TCL) $(STDCELL_LIBS) $(CONSTRAINTS) $(wildcard $(ECO_SPEF_DIR)/*.spef),)

# Netlist edits on the routed database, and the changed nets routed
$(ECO_FLOW_DIR)/5_3_functional.odb: $(ECO_FLOW_DIR)/layout.stamp
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_FROM=5_3_release ECO_TO=5_3_functional ECO_EDITS=$(ECO_EDITS) \
	    ECO_CHAINS_FROM=$(ECO_FLOW_DIR)/release_scan_chains.txt ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	    $(LAYOUT) -log $(ECO_FLOW_DIR)/5_3_functional.log eco/eco_layout.tcl

# Timing repair, timed with the hand-off's extraction of the functional stage
$(ECO_TIMING_SPEF)/slow.spef: $(ECO_FLOW_DIR)/5_3_functional.odb eco/eco_parasitics.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_FROM=5_3_functional ECO_SPEF_OUT=$(ECO_TIMING_SPEF) FLOW_CORNERS=slow \
	    $(EXTRACT) -log $(ECO_FLOW_DIR)/parasitics_functional.log eco/eco_parasitics.tcl

$(ECO_FLOW_DIR)/timing.stamp: $(ECO_FLOW_DIR)/5_3_functional.odb $(ECO_TIMING_SPEF)/slow.spef FORCE
	$(call stamp,$(ECO_FLOW_DIR)/5_3_functional.odb $(ECO_TIMING_SPEF)/slow.spef $(ECO_TIMING_TCL) \
	    $(STDCELL_LIBS) $(CONSTRAINTS),)

$(ECO_FLOW_DIR)/5_3_eco.odb: $(ECO_FLOW_DIR)/timing.stamp
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_FROM=5_3_functional ECO_TO=5_3_eco ECO_SPEF_DIR=$(ECO_TIMING_SPEF) \
	    $(LAYOUT) -log $(ECO_FLOW_DIR)/5_3_eco.log eco/eco_timing.tcl

eco-layout: $(ECO_FLOW_DIR)/5_3_eco.odb

eco-gds: eco-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/eco.stamp \
	    $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds $(ECO_FLOW_DIR)/$(DESIGN_TOP).png
endif

include tools/eco_equiv.mk

# ------------------------------------------------------------------------------
# Hand-off views of the ECO's layout
# ------------------------------------------------------------------------------
# The flow's view rules run in the ECO's folder
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff

eco-handoff: eco-gds
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    -o $(ECO_FLOW_DIR)/eco.stamp -o $(ECO_FLOW_DIR)/5_3_eco.odb flow-handoff-check

eco-handoff-bad: eco-gds
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    HANDOFF_BAD=$(ECO_DIR)/handoff_bad -o $(ECO_FLOW_DIR)/eco.stamp -o $(ECO_FLOW_DIR)/5_3_eco.odb flow-handoff-bad
