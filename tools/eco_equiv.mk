# ------------------------------------------------------------------------------
# eco_equiv.mk : eqcheck of the edited routed netlist against the patched RTL
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
ECO_EQUIV_DIR     = $(ECO_FLOW_DIR)/eco_equiv
ECO_EQUIV_BAD_DIR = $(ECO_EQUIV_DIR)_bad

# Reference of the patched RTL, job file and pad models: $(1) the folder
define eco_equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_REF) --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach box,$(EQUIV_BOXES),--blackbox $(box)) \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt \
	    tools/equiv/pad_models.v tools/equiv/pad_boxes.v $(ECO_RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -5 $(1)/ref.log; exit 1; }
	cp tools/equiv/pad_models.v $(1)/in/pad_models.v
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	    tools/equiv/job.yaml > $(1)/job.yaml
endef

# The edits applied to the routed database in a scratch session: $(1) the
# edit script, $(2) the netlist written
define eco_equiv_apply
	ECO_FROM=5_3_eco ECO_EDITS=$(1) ECO_NETLIST=$(2) FLOW_CORNERS=slow \
	    $(LAYOUT) -log $(basename $(2)).log eco/apply_edits.tcl > /dev/null 2>&1 \
	    || { tail -20 $(basename $(2)).log; exit 1; }
	grep -q 'eco: .* cells added' $(basename $(2)).log || { echo "equivalence: the edits did not run"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: eco-equiv eco-equiv-bad

# Only exit 0, equivalent, passes
eco-equiv: $(ECO_FLOW_DIR)/eco_edits.tcl
	$(call eco_equiv_inputs,$(ECO_EQUIV_DIR))
	$(call eco_equiv_apply,$(ECO_FLOW_DIR)/eco_edits.tcl,$(ECO_EQUIV_DIR)/edited.v)
	$(call equiv_netlist,$(ECO_EQUIV_DIR)/edited.v,$(ECO_EQUIV_DIR)/in/net.v)
	cd $$(realpath $(ECO_EQUIV_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -m1 'Verdict' run.log | sed 's/.*Verdict/verdict/' | cut -c1-160; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAILED, exit $$status"; exit 1; fi; }

# The same proof with the first rewired sink left on its old net: only
# exit 1, a difference, passes
eco-equiv-bad: $(ECO_FLOW_DIR)/eco_edits.tcl
	$(call eco_equiv_inputs,$(ECO_EQUIV_BAD_DIR))
	awk '/^# Changed sinks/ { sinks = 1 } sinks && !dropped && /^eco_connect/ { dropped = 1; print "# dropped: " $$0; next } { print }' \
	    $(ECO_FLOW_DIR)/eco_edits.tcl > $(ECO_EQUIV_BAD_DIR)/eco_edits_bad.tcl
	grep '^# dropped: ' $(ECO_EQUIV_BAD_DIR)/eco_edits_bad.tcl || { echo "equivalence: no rewired sink to drop"; exit 1; }
	$(call eco_equiv_apply,$(abspath $(ECO_EQUIV_BAD_DIR))/eco_edits_bad.tcl,$(ECO_EQUIV_BAD_DIR)/edited.v)
	$(call equiv_netlist,$(ECO_EQUIV_BAD_DIR)/edited.v,$(ECO_EQUIV_BAD_DIR)/in/net.v)
	cd $$(realpath $(ECO_EQUIV_BAD_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -m1 'Verdict' run.log | sed 's/.*Verdict/verdict/' | cut -c1-160; \
	    if [ $$status -eq 1 ]; then echo "equivalence on a bad edit: difference found, as it must be"; \
	    else echo "equivalence on a bad edit: exit $$status, no difference reported"; exit 1; fi; }
