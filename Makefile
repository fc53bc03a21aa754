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
include scripts/function.mk
include scripts/activity.mk
include eco/eco.mk
include tools/routed_equiv.mk

.PHONY: gds own-checks libraries libraries-bad ci bench function cases-check model-test depths early equiv check-floorplan signoff signoff-checks stop-sweep release-rebuild handoff handoff-bad clean

# ------------------------------------------------------------------------------
# Sealed, filled layout and its picture
# ------------------------------------------------------------------------------
gds: flow-gds flow-routed-picture

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci: libraries libraries-bad cases-check model-test function chip-id-bad depths flow-place check-floorplan spare-check-placed equiv early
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

# Ring stops at every cycle of the stop cases' windows, outside sign-off,
# four runs at a time
STOP_SWEEP_DIR  ?= build/stop_sweep
STOP_SWEEP_JOBS ?= 4

stop-sweep:
	$(PYTHON) scripts/stop_sweep.py --src . --out $(STOP_SWEEP_DIR) --jobs $(STOP_SWEEP_JOBS) --trace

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
# The layout is rebuilt from the sources up to its sealed, filled GDS. The
# sign-off then runs beside the project's own checks on that layout and the
# strict antenna check, which takes about as long. The clock-gating checks
# are then read from the sign-off's timing tables. Each writes its log, and
# the target fails if any fails.
OWN_LOG      ?= build/own_checks.log
ANTENNA_LOG  ?= build/antenna_strict.log
SIGNOFF_LOG  ?= build/signoff.log
GATING_LOG   ?= build/gating_checks.log
SIGNOFF_JOBS ?= 6

signoff: libraries flow-gds
	$(MAKE) --no-print-directory signoff-checks 2>&1 | tee $(SIGNOFF_LOG); exit $${PIPESTATUS[0]}

# The checks on a layout already built
signoff-checks:
	$(PYTHON) scripts/scan_offsets.py $(FLOW_DIR)/scan_chains.txt signoff/jfe_chip.scan.toml
	status=0; \
	{ $(MAKE) own-checks && $(MAKE) routed-equiv routed-equiv-bad; } > $(OWN_LOG) 2>&1 & own=$$!; \
	$(MAKE) antenna-strict > $(ANTENNA_LOG) 2>&1 & antenna=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory gating-checks gating-checks-bad > $(GATING_LOG) 2>&1 \
	    || { echo "gating checks failed, see $(GATING_LOG)"; status=1; }; \
	wait $$own || { echo "own checks failed, see $(OWN_LOG)"; status=1; }; \
	wait $$antenna || { echo "strict antenna check failed, see $(ANTENNA_LOG)"; status=1; }; \
	grep -E 'PASS|FAIL|verdict|equivalence' $(OWN_LOG) $(ANTENNA_LOG) $(GATING_LOG) | tail -40; \
	exit $$status

own-checks: scan-sim scan-sim-bad xcheck xcheck-bad bist-netlist layout-report layout-report-bad \
            spare-check spare-check-bad ir-shift ir-shift-bad gate-activity gate-activity-bad clock-groups

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view that the sign-off reads, each read back, with the spare-cell map
# and the identification register's tie cells, which are read back against
# the routed DEF and the hand-off netlist
handoff: flow-handoff-check
	cp $(FLOW_DIR)/reports/spare_map.csv $(FLOW_DIR)/reports/chip_id_ties.csv $(HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_maps_check.py --dir $(HANDOFF_DIR) --def $(FLOW_DIR)/5_3_eco.def

# The read-back seen to fail on bad views
handoff-bad: flow-handoff-bad
	$(PYTHON) scripts/handoff_maps_check.py --dir $(HANDOFF_DIR) --def $(FLOW_DIR)/5_3_eco.def --bad-input

# ------------------------------------------------------------------------------
# Earlier releases
# ------------------------------------------------------------------------------
# A release's layout is rebuilt from its own commit, in a worktree under
# build/ with that commit's make. Release 1.3's rebuilds releases 1.1 and
# 1.2 on its way. The worktree has no locked limits beside it, so no
# sign-off runs there.
RELEASE_COMMIT ?= 22c16a5
RELEASE_TARGET ?= r13-gds
RELEASE_DIR     = build/release_$(RELEASE_COMMIT)

# The release's make sees none of the settings that this make exports
RELEASE_CLEAN_ENV = $(foreach name,MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES DESIGN_TOP STACK_CACHE_DEPTH FLOW_DIR \
                    RTL_FILES SLOW_LIBS TECH_LEF CELL_LEFS FLOW_THREADS STDCELL_LIB_REVISION STDCELL_LIB_DIR \
                    SYNTH_DIR SYNTH_SDC HANDOFF_DIR HANDOFF_WORK HANDOFF_MODES,-u $(name))

release-rebuild:
	[ -d $(RELEASE_DIR) ] || git worktree add --detach $(RELEASE_DIR) $(RELEASE_COMMIT)
	cd $(RELEASE_DIR) && env $(RELEASE_CLEAN_ENV) $(MAKE) --no-print-directory FLOW_THREADS=$(FLOW_THREADS) $(RELEASE_TARGET)

clean:
	rm -rf build/flow build/eco build/handoff build/handoff_bad build/signoff_* build/depths build/stop_sweep
