# ------------------------------------------------------------------------------
# routed_equiv.mk : eqcheck of the routed layout against its RTL
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
ROUTED_EQUIV_DIR     = $(FLOW_DIR)/routed_equiv
ROUTED_EQUIV_BAD_DIR = $(ROUTED_EQUIV_DIR)_bad
ROUTED_NETLIST       = $(FLOW_DIR)/5_3_eco_function.v

# Reference of the RTL, job file and pad models: $(1) the folder
define routed_equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_REF) --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach box,$(EQUIV_BOXES),--blackbox $(box)) \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt \
	    tools/equiv/pad_models.v tools/equiv/pad_boxes.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -5 $(1)/ref.log; exit 1; }
	cp tools/equiv/pad_models.v $(1)/in/pad_models.v
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	    tools/equiv/job.yaml > $(1)/job.yaml
endef

# The routed netlist, without fill, decap and antenna cells
$(ROUTED_NETLIST): $(FLOW_DIR)/5_3_eco.odb eco/netlist.tcl
	ECO_FROM=5_3_eco ECO_NETLIST=$@ FLOW_CORNERS=slow \
	    $(LAYOUT) -log $(FLOW_DIR)/5_3_eco_function.log eco/netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/5_3_eco_function.log; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: routed-equiv routed-equiv-bad

# The routed netlist, spare cells and all, against the RTL: only exit 0,
# equivalent, passes
routed-equiv: $(ROUTED_NETLIST)
	$(call routed_equiv_inputs,$(ROUTED_EQUIV_DIR))
	$(call equiv_netlist,$(ROUTED_NETLIST),$(ROUTED_EQUIV_DIR)/in/net.v)
	cd $$(realpath $(ROUTED_EQUIV_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -m1 'Verdict' run.log | sed 's/.*Verdict/verdict/' | cut -c1-160; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAILED, exit $$status"; exit 1; fi; }

# The same job on a copy with one gate changed: only exit 1, a difference, passes
routed-equiv-bad: $(ROUTED_NETLIST)
	$(call routed_equiv_inputs,$(ROUTED_EQUIV_BAD_DIR))
	$(call equiv_netlist,$(ROUTED_NETLIST),$(ROUTED_EQUIV_BAD_DIR)/good.v)
	$(PYTHON) tools/equiv/mutate.py $(ROUTED_EQUIV_BAD_DIR)/good.v $(ROUTED_EQUIV_BAD_DIR)/in/net.v
	rm $(ROUTED_EQUIV_BAD_DIR)/good.v
	cd $$(realpath $(ROUTED_EQUIV_BAD_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -m1 'Verdict' run.log | sed 's/.*Verdict/verdict/' | cut -c1-160; \
	    if [ $$status -eq 1 ]; then echo "equivalence on a bad input: difference found, as it must be"; \
	    else echo "equivalence on a bad input: exit $$status, no difference reported"; exit 1; fi; }
