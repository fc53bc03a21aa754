# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of jfe_chip
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
.DEFAULT_GOAL := gds
PYTHON  ?= python3
CONFIG   = signoff/jfe_chip.toml
JOBS    ?= 8
SIGNOFF_ARGS ?=
EARLY_DIR ?= build/signoff_early

include flow/flow.mk
-include model/murphi/model.mk
include scripts/checks.mk
include eco/eco.mk
include eco/release_1_3/release_1_3.mk

.PHONY: gds own-checks libraries libraries-bad ci bench function eco-bench eco-function cases-check model-test depths early equiv check-floorplan signoff signoff-release-1.1 signoff-eco signoff-r13 release-1.1-checks eco-checks r13-checks handoff handoff-release-1.1 handoff-release-1.2 handoff-bad clean

# ------------------------------------------------------------------------------
# Sealed, filled layout and its picture
# ------------------------------------------------------------------------------
gds: flow-gds flow-routed-picture

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci: libraries libraries-bad cases-check model-test function depths flow-place check-floorplan equiv early
	@echo "ci: all steps passed"

# ------------------------------------------------------------------------------
# Standard-cell library revision
# ------------------------------------------------------------------------------
libraries:
	$(PYTHON) scripts/check_libraries.py $(CONFIG)

# The slow corner pointed at the flow platform's older copy must fail
libraries-bad:
	$(PYTHON) scripts/check_libraries.py $(CONFIG) --bad-input

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff_function

# The release 1.2 ECO's patched copy: its patches applied to a clean checkout,
# and the testbench, the stop testbench among it, on its RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_eco_bench

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff_eco_function

depths:
	bash scripts/run_depths.sh 8 13 16 24

# ------------------------------------------------------------------------------
# Layout checks up to placement
# ------------------------------------------------------------------------------
check-floorplan: flow-check
	$(PYTHON) scripts/check_floorplan_bad_input.py --def $(FLOW_DIR)/3_place.def --chains $(FLOW_DIR)/scan_chains.txt

# The proof, and the same job seen to fail on a netlist with one gate changed
equiv: flow-equiv flow-equiv-bad

early: flow-place
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.def -j $(JOBS) --out $(EARLY_DIR)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every configuration is rebuilt from the sources: the release 1.1 layout up
# to its sealed, filled GDS, the release 1.2 ECO on its routed database and
# the release 1.3 ECO on release 1.2's. The release 1.1 sign-off starts as
# soon as its layout is done, and the other two once both ECO layouts are
# built, so that no two makes build the same files. The release 1.2 and 1.3
# sign-offs run one after the other, beside release 1.1's: three sign-offs
# at once, with their own checks, ran out of the machine's 48 GB. Each
# sign-off runs beside the project's own checks on its layout and the strict
# antenna check, which takes about as long. Each writes its log
# (SIGNOFF_LOG, ECO_SIGNOFF_LOG and R13_SIGNOFF_LOG), and the target fails
# if any fails.
OWN_LOG         ?= build/own_checks.log
ANTENNA_LOG     ?= build/antenna_strict.log
SIGNOFF_LOG     ?= build/signoff_release_1_1.log
ECO_CONFIG       = signoff/jfe_chip_eco.toml
ECO_OWN_LOG     ?= build/own_checks_eco.log
ECO_ANTENNA_LOG ?= build/antenna_strict_eco.log
ECO_SIGNOFF_LOG ?= build/signoff_eco.log
R13_OWN_LOG     ?= build/own_checks_r13.log
R13_ANTENNA_LOG ?= build/antenna_strict_r13.log
R13_SIGNOFF_LOG ?= build/signoff_r13.log
ECO_LAYOUT_LOG  ?= build/eco_layouts.log
SIGNOFF_JOBS    ?= 6

signoff: libraries flow-gds
	status=0; \
	$(MAKE) --no-print-directory release-1.1-checks > $(SIGNOFF_LOG) 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco-gds r13-gds r13-synth > $(ECO_LAYOUT_LOG) 2>&1 \
	    || { echo "the ECO layouts failed, see $(ECO_LAYOUT_LOG)"; status=1; }; \
	if [ $$status -eq 0 ]; then \
	    $(MAKE) --no-print-directory eco-checks > $(ECO_SIGNOFF_LOG) 2>&1 \
	        || { echo "ECO sign-off failed, see $(ECO_SIGNOFF_LOG)"; status=1; }; \
	    $(MAKE) --no-print-directory r13-checks > $(R13_SIGNOFF_LOG) 2>&1 \
	        || { echo "release 1.3 sign-off failed, see $(R13_SIGNOFF_LOG)"; status=1; }; \
	fi; \
	wait $$release || { echo "release 1.1 sign-off failed, see $(SIGNOFF_LOG)"; status=1; }; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|: (PASS|FAIL)' $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(R13_SIGNOFF_LOG) | tail -120; \
	exit $$status

signoff-release-1.1: libraries flow-gds
	$(MAKE) --no-print-directory release-1.1-checks

signoff-eco: libraries flow-gds eco-gds
	$(MAKE) --no-print-directory eco-checks

signoff-r13: libraries flow-gds eco-gds r13-gds r13-synth
	$(MAKE) --no-print-directory r13-checks

# The checks of each configuration on layouts already built
release-1.1-checks:
	$(PYTHON) scripts/scan_offsets.py $(FLOW_DIR)/scan_chains.txt signoff/jfe_chip.scan.toml
	status=0; \
	$(MAKE) own-checks > $(OWN_LOG) 2>&1 & own=$$!; \
	$(MAKE) antenna-strict > $(ANTENNA_LOG) 2>&1 & antenna=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_full $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own checks failed, see $(OWN_LOG)"; status=1; }; \
	wait $$antenna || { echo "strict antenna check failed, see $(ANTENNA_LOG)"; status=1; }; \
	grep -E 'PASS|FAIL' $(OWN_LOG) $(ANTENNA_LOG) | tail -40; \
	exit $$status

eco-checks:
	$(PYTHON) scripts/scan_offsets.py $(ECO_FLOW_DIR)/scan_chains.txt signoff/jfe_chip_eco.scan.toml
	$(PYTHON) eco/frozen_table.py $(FLOW_DIR)/5_3_eco.def $(ECO_FLOW_DIR)/5_3_eco.def signoff/jfe_chip_eco.frozen.toml
	status=0; \
	BENCH_ROOT=$(ECO_SRC) $(MAKE) own-checks FLOW_DIR=$(ECO_FLOW_DIR) > $(ECO_OWN_LOG) 2>&1 & own=$$!; \
	$(MAKE) antenna-strict FLOW_DIR=$(ECO_FLOW_DIR) > $(ECO_ANTENNA_LOG) 2>&1 & antenna=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_eco $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own checks of the ECO failed, see $(ECO_OWN_LOG)"; status=1; }; \
	wait $$antenna || { echo "strict antenna check of the ECO failed, see $(ECO_ANTENNA_LOG)"; status=1; }; \
	grep -E 'PASS|FAIL' $(ECO_OWN_LOG) $(ECO_ANTENNA_LOG) | tail -40; \
	exit $$status

# Release 1.3 adds the spare-cell check, the layout report's bad input and
# the proof of its routed netlist against the patched RTL to the own checks.
# Its layout starts from release 1.2's routed database, not from its own
# synthesis, so the patched copy and its synthesis, which the sign-off and
# the own checks read, are made here if the layout step has not made them.
r13-checks: r13-synth
	$(PYTHON) scripts/scan_offsets.py $(R13_FLOW_DIR)/scan_chains.txt signoff/jfe_chip_r13.scan.toml
	$(PYTHON) eco/release_1_3/frozen_table13.py $(ECO_FLOW_DIR)/5_3_eco.def $(R13_FLOW_DIR)/5_3_eco.def \
	    signoff/jfe_chip_r13.frozen.toml
	status=0; \
	{ BENCH_ROOT=$(R13_SRC) $(MAKE) own-checks layout-report-bad spare-check spare-check-bad FLOW_DIR=$(R13_FLOW_DIR) \
	    && $(MAKE) r13-equiv r13-equiv-bad; } > $(R13_OWN_LOG) 2>&1 & own=$$!; \
	$(MAKE) antenna-strict FLOW_DIR=$(R13_FLOW_DIR) > $(R13_ANTENNA_LOG) 2>&1 & antenna=$$!; \
	signoff run $(R13_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_r13 $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own checks of release 1.3 failed, see $(R13_OWN_LOG)"; status=1; }; \
	wait $$antenna || { echo "strict antenna check of release 1.3 failed, see $(R13_ANTENNA_LOG)"; status=1; }; \
	grep -E 'PASS|FAIL|verdict|equivalence' $(R13_OWN_LOG) $(R13_ANTENNA_LOG) | tail -40; \
	exit $$status

own-checks: scan-sim scan-sim-bad xcheck xcheck-bad bist-netlist layout-report ir-shift ir-shift-bad

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view of the release 1.3 layout that the sign-off reads, each read
# back, with the spare-cell map and the identification register's tie
# cells, in build/r13/handoff; the two tables are read back against the
# routed DEF and the hand-off netlist. The views of releases 1.1 and 1.2
# stay buildable in build/handoff and build/eco/handoff.
handoff: r13-handoff
	$(PYTHON) scripts/handoff_maps_check.py --dir $(R13_HANDOFF_DIR) --def $(R13_FLOW_DIR)/5_3_eco.def

handoff-release-1.1: flow-handoff-check

handoff-release-1.2: eco-handoff

# The read-back seen to fail on bad views
handoff-bad: r13-handoff-bad
	$(PYTHON) scripts/handoff_maps_check.py --dir $(R13_HANDOFF_DIR) --def $(R13_FLOW_DIR)/5_3_eco.def --bad-input

clean:
	rm -rf build/flow build/eco build/r13 build/handoff build/handoff_bad build/signoff_* build/depths
