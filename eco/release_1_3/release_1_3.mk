# ------------------------------------------------------------------------------
# release_1_3.mk : release 1.3 ECO on the routed release 1.2 layout
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Release 1.2's patches, then this release's own, applied in name order to a
# copy under build/r13. The copy's design description comes from its own
# patched design.json, which lists the new source file.
R13_DIR       ?= build/r13
R13_SRC        = $(R13_DIR)/src
R13_FLOW_DIR   = $(R13_DIR)/flow
R13_PATCHES    = $(ECO_PATCHES) $(sort $(wildcard eco/release_1_3/*.patch))
R13_RTL_FILES  = $(R13_SRC)/rtl/jfe_pkg.sv $(filter-out $(R13_SRC)/rtl/jfe_pkg.sv,$(sort $(wildcard $(R13_SRC)/rtl/*.sv)))
R13_CONFIG     = signoff/jfe_chip_r13.toml

.PHONY: r13-src r13-synth r13-bench r13-function

$(R13_DIR)/src.stamp: FORCE
	$(call stamp,$(R13_PATCHES) eco/release_1_3/release_1_3.mk eco/design_json.py $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),)

$(R13_SRC)/design.json: $(R13_DIR)/src.stamp
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	cp -a $(ECO_TREES) $(R13_SRC)/
	@for patch in $(R13_PATCHES); do \
	    echo "r13: applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(R13_SRC) < $$patch > $(R13_DIR)/patch.log 2>&1 \
	        || { cat $(R13_DIR)/patch.log; echo "r13: $$patch no longer applies"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py $(R13_SRC)/design.json $(R13_SRC) > $(R13_SRC)/design.json.new
	mv $(R13_SRC)/design.json.new $@

r13-src: $(R13_SRC)/design.json

r13-synth: r13-src
	$(MAKE) --no-print-directory FLOW_DIR=$(R13_FLOW_DIR) RTL_FILES="$(R13_RTL_FILES)" $(R13_FLOW_DIR)/1_synth.v

# The testbench, the stop testbench among it, and the coverage and mutants
# of the patched copy
r13-bench: r13-src
	signoff run $(R13_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_r13_bench

r13-function: r13-src
	signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff_r13_function

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# One stage on a copy of the routed release 1.2 database adds the
# identification register's cells and the spare-cell islands, sizes up the
# cells on the paths under the setup margin, and routes the changed nets
# incrementally. It is timed with the hand-off's extraction of the release
# 1.2 layout. The flow's own rules then make the sign-off's database, the
# GDS and the picture in the release's folder.
R13_RELEASE_DIR ?= $(ECO_FLOW_DIR)
R13_SPEF_DIR     = $(R13_FLOW_DIR)/parasitics_release
R13_LAYOUT_TCL   = eco/release_1_3/eco13_layout.tcl flow/setup.tcl flow/checks.tcl flow/route.tcl flow/scan.tcl flow/report.tcl

ifneq ($(FLOW_DIR),$(R13_FLOW_DIR))
.PHONY: r13-layout r13-gds

$(R13_FLOW_DIR)/5_3_release.odb: $(R13_RELEASE_DIR)/5_3_eco.odb
	@mkdir -p $(dir $@)
	cp $(R13_RELEASE_DIR)/scan_chains.txt $(R13_FLOW_DIR)/release_scan_chains.txt
	cp $(R13_RELEASE_DIR)/5_3_eco.def $(R13_FLOW_DIR)/5_3_release.def
	cp $< $@

$(R13_SPEF_DIR)/slow.spef: $(R13_FLOW_DIR)/5_3_release.odb eco/eco_parasitics.tcl
	FLOW_DIR=$(R13_FLOW_DIR) ECO_FROM=5_3_release ECO_SPEF_OUT=$(R13_SPEF_DIR) FLOW_CORNERS=slow \
	    $(EXTRACT) -log $(R13_FLOW_DIR)/parasitics_release.log eco/eco_parasitics.tcl

$(R13_FLOW_DIR)/layout.stamp: $(R13_FLOW_DIR)/5_3_release.odb FORCE
	$(call stamp,$(R13_FLOW_DIR)/5_3_release.def $(R13_FLOW_DIR)/release_scan_chains.txt $(R13_SPEF_DIR)/slow.spef \
	    $(R13_LAYOUT_TCL) $(STDCELL_LIBS) $(CONSTRAINTS),)

$(R13_FLOW_DIR)/layout.stamp: $(R13_SPEF_DIR)/slow.spef

$(R13_FLOW_DIR)/5_3_eco.odb: $(R13_FLOW_DIR)/layout.stamp
	FLOW_DIR=$(R13_FLOW_DIR) ECO_FROM=5_3_release ECO_TO=5_3_eco ECO_SPEF_DIR=$(R13_SPEF_DIR) \
	    ECO_CHAINS_FROM=$(R13_FLOW_DIR)/release_scan_chains.txt \
	    $(LAYOUT) -log $(R13_FLOW_DIR)/5_3_eco.log eco/release_1_3/eco13_layout.tcl

r13-layout: $(R13_FLOW_DIR)/5_3_eco.odb

r13-gds: r13-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(R13_FLOW_DIR) -o $(R13_FLOW_DIR)/eco.stamp \
	    $(R13_FLOW_DIR)/6_final.odb $(R13_FLOW_DIR)/$(DESIGN_TOP).gds $(R13_FLOW_DIR)/$(DESIGN_TOP).png
endif

include tools/r13_equiv.mk

# ------------------------------------------------------------------------------
# Hand-off views of the release 1.3 layout
# ------------------------------------------------------------------------------
# The flow's view rules run in the release's folder, and the timing views
# cut the scan data pins as release 1.2's do. The spare-cell map and the
# identification register's tie cells go with the views.
R13_HANDOFF_DIR ?= $(R13_DIR)/handoff

ifeq ($(FLOW_DIR),$(R13_FLOW_DIR))
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc
	HANDOFF_STEP=liberty FLOW_CORNERS=$(firstword $(subst _, ,$*)) \
	    $(LAYOUT) -log $(HANDOFF_WORK)/liberty_$*.log eco/handoff_liberty.tcl
endif

.PHONY: r13-handoff r13-handoff-bad

r13-handoff: r13-gds
	@mkdir -p $(R13_HANDOFF_DIR)
	cp $(R13_FLOW_DIR)/reports/spare_map.csv $(R13_FLOW_DIR)/reports/chip_id_ties.csv $(R13_HANDOFF_DIR)/
	$(MAKE) --no-print-directory FLOW_DIR=$(R13_FLOW_DIR) HANDOFF_DIR=$(R13_HANDOFF_DIR) \
	    -o $(R13_FLOW_DIR)/eco.stamp -o $(R13_FLOW_DIR)/5_3_eco.odb flow-handoff-check

r13-handoff-bad: r13-gds
	$(MAKE) --no-print-directory FLOW_DIR=$(R13_FLOW_DIR) HANDOFF_DIR=$(R13_HANDOFF_DIR) \
	    HANDOFF_BAD=$(R13_DIR)/handoff_bad -o $(R13_FLOW_DIR)/eco.stamp -o $(R13_FLOW_DIR)/5_3_eco.odb flow-handoff-bad
