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

.PHONY: gds own-checks libraries libraries-bad ci bench function cases-check model-test depths early equiv check-floorplan signoff handoff handoff-bad clean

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
# The layout is rebuilt from the sources up to the sealed, filled GDS first.
# The project's own checks run beside the sign-off command on the same
# layout, with their output in OWN_LOG, and the target fails if either fails.
# The strict antenna check takes about as long as the sign-off, so it runs
# as a job of its own, with its output in ANTENNA_LOG.
OWN_LOG ?= build/own_checks.log
ANTENNA_LOG ?= build/antenna_strict.log

signoff: libraries flow-gds
	$(PYTHON) scripts/scan_offsets.py $(FLOW_DIR)/scan_chains.txt signoff/jfe_chip.scan.toml
	status=0; \
	$(MAKE) own-checks > $(OWN_LOG) 2>&1 & own=$$!; \
	$(MAKE) antenna-strict > $(ANTENNA_LOG) 2>&1 & antenna=$$!; \
	signoff run $(CONFIG) -j 11 --out build/signoff_full $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own checks failed, see $(OWN_LOG)"; status=1; }; \
	wait $$antenna || { echo "strict antenna check failed, see $(ANTENNA_LOG)"; status=1; }; \
	grep -E 'PASS|FAIL' $(OWN_LOG) $(ANTENNA_LOG) | tail -40; \
	exit $$status

own-checks: scan-sim scan-sim-bad xcheck xcheck-bad bist-netlist layout-report ir-shift ir-shift-bad

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view from the routed layout that the sign-off reads, each read back
handoff: flow-handoff-check

# The read-back seen to fail on bad views
handoff-bad: flow-handoff-bad

clean:
	rm -rf build/flow build/handoff build/handoff_bad build/signoff_* build/depths
