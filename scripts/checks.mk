# ------------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# ------------------------------------------------------------------------------
# Each target takes the flow folder, and uses its latest stage unless STAGE
# names one (such as 5_3_eco).

PYTHON   ?= python3
FLOW_DIR ?= build/flow
CHECKS   ?= $(FLOW_DIR)/checks
THREADS  ?= 2
STAGE    ?=

STAGE_ARG = $(if $(STAGE),--stage $(STAGE))

.PHONY: scan-sim scan-sim-bad shift-activity workload-activity xcheck xcheck-bad bist-netlist layout-report \
        layout-report-bad spare-check spare-check-placed spare-check-bad ir-shift ir-shift-bad antenna-strict antenna-strict-bad \
        gate-activity gate-activity-bad gating-checks gating-checks-bad clock-groups

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/scan_sim --threads $(THREADS)

# Two flip-flops swapped in a copy of the chain description must fail
scan-sim-bad:
	$(PYTHON) scripts/scan_shift_sim.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/scan_sim --threads $(THREADS) --bad-input

# The scan simulation again, with every net's activity in shift
shift-activity:
	$(PYTHON) scripts/scan_shift_sim.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/scan_sim_saif --threads $(THREADS) \
	    --saif $(CHECKS)/shift.saif

# The testbench's workload run on the netlist, with every net's activity
workload-activity:
	$(PYTHON) scripts/ir_shift.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/workload_sim --threads $(THREADS) \
	    --simulate-workload --workload-saif $(CHECKS)/workload.saif

# Each clock gate's enable duty in the workload against the plan's table
# of gates (a Gate column of instance patterns and a Planned duty or Idle
# fraction column in percent)
GATE_PLAN ?= doc/plan.rst

gate-activity: workload-activity
	$(PYTHON) scripts/gate_activity.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/gate_activity \
	    --saif $(CHECKS)/workload.saif --plan $(GATE_PLAN)

# A copy with one gate's enable tied on, simulated again, must fail
gate-activity-bad:
	$(PYTHON) scripts/gate_activity.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/gate_activity_bad \
	    --threads $(THREADS) --plan $(GATE_PLAN) --bad-input

# Clock-gating checks of each mode and corner, from the sign-off run's own
# timing tables, so run after it
SIGNOFF_DIR ?= build/signoff_full

gating-checks:
	$(PYTHON) scripts/gating_checks.py $(SIGNOFF_DIR)

# A copy with a gating check in shift, where every gate is held open, must fail
gating-checks-bad:
	$(PYTHON) scripts/gating_checks.py $(SIGNOFF_DIR) --bad-input --work $(CHECKS)/gating_checks_bad

# Insertion delay and skew of each shift group at the slow corner
REPORT_STAGE = $(if $(STAGE),$(STAGE),5_3_eco)

clock-groups:
	@mkdir -p $(CHECKS)
	LAYOUT_DEF=$(FLOW_DIR)/$(REPORT_STAGE).def LAYOUT_ROUTED=$(if $(filter 5_%,$(REPORT_STAGE)),1,0) \
	    openroad -no_splash -exit scripts/clock_groups.tcl > $(CHECKS)/clock_groups.log 2>&1; status=$$?; \
	    grep -E '^(group|GROUP|LATEST|ERROR)' $(CHECKS)/clock_groups.log; exit $$status

xcheck:
	$(PYTHON) scripts/xcheck.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/xcheck

# A run that never resets must fail
xcheck-bad:
	$(PYTHON) scripts/xcheck.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/xcheck --bad-input

bist-netlist:
	$(PYTHON) scripts/bist_netlist.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/bist --threads $(THREADS)

layout-report:
	$(PYTHON) scripts/layout_report.py $(FLOW_DIR) $(STAGE_ARG)

# A scan flip-flop left out of the chains, and a spare one put into a chain
# where the layout has spares, must fail
layout-report-bad:
	$(PYTHON) scripts/layout_report.py $(FLOW_DIR) $(STAGE_ARG) --bad-input

# Spare-cell islands of the routed layout, 5_3_eco unless STAGE names another
spare-check:
	$(PYTHON) scripts/spare_check.py $(FLOW_DIR) $(STAGE_ARG)

# The islands of the placed layout, the last stage that CI builds
spare-check-placed:
	$(PYTHON) scripts/spare_check.py $(FLOW_DIR) --stage 3_place

# The layout with one island taken out, and with a spare flip-flop's clock on
# the core clock multiplexer's net, must fail
spare-check-bad:
	$(PYTHON) scripts/spare_check.py $(FLOW_DIR) $(STAGE_ARG) --bad-input

# Power and drop of shift and of the workload, from the activity that the two
# simulations above write from the layout's netlist
ir-shift: shift-activity workload-activity
	$(PYTHON) scripts/ir_shift.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/ir_shift --threads $(THREADS) \
	    --shift-saif $(CHECKS)/shift.saif --workload-saif $(CHECKS)/workload.saif

# A source moved onto an input pad must fail
ir-shift-bad:
	$(PYTHON) scripts/ir_shift.py $(FLOW_DIR) $(STAGE_ARG) --build $(CHECKS)/ir_shift --bad-input

# The kit's antenna deck made stricter at run time: a layer counts until a
# driver or diode joins the net. It takes about an hour on one core, so
# make signoff runs it as a job of its own rather than in own-checks.
ANTENNA_THREADS ?= 1

antenna-strict:
	$(GDS_PYTHON) scripts/antenna_strict.py $(FLOW_DIR)/$(DESIGN_TOP).gds --top $(DESIGN_TOP) \
	    --def $(FLOW_DIR)/5_3_eco.def --work $(CHECKS)/antenna_strict --threads $(ANTENNA_THREADS)

# A copy without the antenna diodes must fail
antenna-strict-bad:
	$(GDS_PYTHON) scripts/antenna_strict.py $(FLOW_DIR)/$(DESIGN_TOP).gds --top $(DESIGN_TOP) \
	    --def $(FLOW_DIR)/5_3_eco.def --work $(CHECKS)/antenna_strict --threads $(ANTENNA_THREADS) --bad-input
