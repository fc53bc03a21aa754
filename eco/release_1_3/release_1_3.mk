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
