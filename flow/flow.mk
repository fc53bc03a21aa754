# ------------------------------------------------------------------------------
# flow.mk : synthesis, layout and GDS of jfe_chip
# ------------------------------------------------------------------------------

include tools/tools.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
DESIGN_TOP        ?= jfe_chip
STACK_CACHE_DEPTH ?=
FLOW_DIR          ?= build/flow
RTL_FILES         ?= rtl/jfe_pkg.sv $(filter-out rtl/jfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS        = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

KIT         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS      = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Standard-cell Liberty of the installed kit at every step: synthesis, layout,
# sign-off, the own checks and the hand-off views. scripts/check_libraries.py
# holds the files and the sign-off's corners to this revision.
STDCELL_LIB_REVISION = 0.1.4
STDCELL_LIB_DIR      = $(KIT)/sg13g2_stdcell/lib
STDCELL_LIBS         = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(STDCELL_LIB_DIR)/sg13g2_stdcell_$(corner).lib)

SLOW_LIBS   = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
TECH_LEF    = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS   = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
              $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

export DESIGN_TOP STACK_CACHE_DEPTH FLOW_DIR RTL_FILES SLOW_LIBS TECH_LEF CELL_LEFS FLOW_THREADS
export STDCELL_LIB_REVISION STDCELL_LIB_DIR
export SYNTH_DIR = $(FLOW_DIR)/synth
PYTHON ?= python3
export SYNTH_SDC = constraints/func.sdc

# KLayout's Python for the GDS merge and fill, OpenROAD for the database
# that the sign-off reads
GDS_PYTHON ?= $(PYTHON_EXE)
OPENROAD   ?= openroad

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs or settings changes, not their
# dates: each stamp is rewritten only when its sums differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: flow-power flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-gds flow-picture flow-routed-picture flow-equiv flow-check flow-handoff flow-handoff-check flow-handoff-bad FORCE
FORCE:

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(STDCELL_LIBS),$(DESIGN_TOP) $(STACK_CACHE_DEPTH))

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/setup.tcl $(STDCELL_LIBS) flow/checks.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/spares.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.def flow/setup.tcl $(STDCELL_LIBS) flow/checks.tcl flow/place.tcl flow/port_registers.tcl flow/pad_drive.tcl flow/reset_tree.tcl flow/stagger_request.tcl flow/scan.tcl flow/spares.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_place.def flow/setup.tcl $(STDCELL_LIBS) flow/checks.tcl flow/cts.tcl flow/spares.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_cts.def flow/setup.tcl $(STDCELL_LIBS) flow/checks.tcl flow/route.tcl flow/antenna.tcl flow/report.tcl flow/spares.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_1_grt.def flow/setup.tcl $(STDCELL_LIBS) flow/route.tcl flow/report.tcl flow/export.tcl flow/spares.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_2_route.def flow/setup.tcl $(STDCELL_LIBS) flow/eco.tcl flow/port_hold.tcl flow/report.tcl flow/export.tcl flow/spares.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_3_eco.def scripts/finish_gds.py,)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/$(DESIGN_TOP).v $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(LAYOUT) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(LAYOUT) -log $(FLOW_DIR)/3_place.log flow/place.tcl

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(LAYOUT) -log $(FLOW_DIR)/4_cts.log flow/cts.tcl

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.stamp
	ROUTE_STAGE=global $(LAYOUT) -log $(FLOW_DIR)/5_1_grt.log flow/route.tcl

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/route.stamp
	ROUTE_STAGE=detailed $(LAYOUT) -log $(FLOW_DIR)/5_2_route.log flow/route.tcl

# Timing and hold repair on the extracted routed design
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.stamp
	ECO_FROM=5_2_route ECO_TO=5_3_eco ECO_EDITS=flow/port_hold.tcl $(LAYOUT) -log $(FLOW_DIR)/5_3_eco.log flow/eco.tcl

# The routed layout as an OpenROAD database, which the sign-off reads
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb flow/export.tcl
	$(OPENROAD) -no_splash -exit flow/export.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }

# Merge of the cell, pad and SRAM layouts, seal ring and metal fill
$(FLOW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/finish.stamp
	$(GDS_PYTHON) scripts/finish_gds.py --def $(FLOW_DIR)/5_3_eco.def --out $@ \
	    > $(FLOW_DIR)/finish.log 2>&1 || { tail -20 $(FLOW_DIR)/finish.log; exit 1; }

$(FLOW_DIR)/$(DESIGN_TOP).png: $(FLOW_DIR)/5_3_eco.odb scripts/layout_picture.tcl
	PICTURE_STAGE=5_3_eco PICTURE_FILE=$@ $(PICTURE) scripts/layout_picture.tcl

$(FLOW_DIR)/jfe_chip_placed.png: $(FLOW_DIR)/3_place.odb scripts/layout_picture.tcl
	$(PICTURE) scripts/layout_picture.tcl

flow-synth:     $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-place:     $(FLOW_DIR)/3_place.odb
flow-cts:       $(FLOW_DIR)/4_cts.odb
flow-grt:       $(FLOW_DIR)/5_1_grt.odb
flow-route:     $(FLOW_DIR)/5_2_route.odb
flow-eco:       $(FLOW_DIR)/5_3_eco.odb
flow-gds:       $(FLOW_DIR)/$(DESIGN_TOP).gds $(FLOW_DIR)/6_final.odb
flow-routed-picture: $(FLOW_DIR)/$(DESIGN_TOP).png
flow-picture:   $(FLOW_DIR)/jfe_chip_placed.png
flow-check:     $(FLOW_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --chains $(FLOW_DIR)/scan_chains.txt

# ------------------------------------------------------------------------------
# Workload power of a stage
# ------------------------------------------------------------------------------
# The routed netlist's workload activity (make workload-activity) on any
# stage's layout, to judge a change before routing
POWER_STAGE ?= 5_3_eco
POWER_SAIF  ?= $(FLOW_DIR)/checks/workload.saif

flow-power:
	LAYOUT_DEF=$(FLOW_DIR)/$(POWER_STAGE).def LAYOUT_ROUTED=$(if $(filter 5_%,$(POWER_STAGE)),1,0) \
	    ACTIVITY_FILE=$(POWER_SAIF) ACTIVITY_SCOPE=jfe_tb/dut \
	    $(OPENROAD) -no_splash -exit scripts/flow_power.tcl > $(FLOW_DIR)/power_$(POWER_STAGE).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/power_$(POWER_STAGE).log; exit 1; }
	grep -E '^(Sequential|Combinational|Clock|Macro|Pad|Total) ' $(FLOW_DIR)/power_$(POWER_STAGE).log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK     = $(FLOW_DIR)/handoff
HANDOFF_BAD      = build/handoff_bad
HANDOFF_MODES    = func bist shift capture shift_window capture_window
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_JOBS    ?= 4
HANDOFF_STA     ?= sta
export HANDOFF_DIR HANDOFF_WORK HANDOFF_MODES

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).v \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SCAN  = $(HANDOFF_DIR)/$(DESIGN_TOP)_scan.toml
HANDOFF_CHECK = $(GDS_PYTHON) scripts/handoff_check.py --def $(FLOW_DIR)/5_3_eco.def --jobs $(HANDOFF_JOBS) \
                --sta $(HANDOFF_STA) --openroad $(OPENROAD)

# Abstract, netlist and constraints by mode
$(HANDOFF_VIEWS) &: $(FLOW_DIR)/5_3_eco.odb flow/handoff.tcl flow/setup.tcl $(STDCELL_LIBS) $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=views FLOW_CORNERS=slow $(LAYOUT) -log $(HANDOFF_WORK)/views.log flow/handoff.tcl

# Parasitics by corner
$(HANDOFF_SPEFS) &: $(FLOW_DIR)/5_3_eco.odb flow/handoff.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=parasitics FLOW_CORNERS=slow $(EXTRACT) -log $(HANDOFF_WORK)/parasitics.log flow/handoff.tcl

# Timing views, one corner a session, with the scan data checks cut
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
                                    flow/handoff_liberty.tcl
	HANDOFF_STEP=liberty FLOW_CORNERS=$(firstword $(subst _, ,$*)) \
	    $(LAYOUT) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff_liberty.tcl

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The stitch step writes the chain listing at placement
$(HANDOFF_DIR)/scan_chains.txt: $(FLOW_DIR)/5_3_eco.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/scan_chains.txt $@

# Chains, groups and test protocol
$(HANDOFF_SCAN): $(HANDOFF_DIR)/scan_chains.txt signoff/$(DESIGN_TOP).scan.toml doc/plan.rst scripts/scan_view.py \
                 $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_capture.sdc
	$(PYTHON) scripts/scan_view.py --chains $< --offsets signoff/$(DESIGN_TOP).scan.toml --plan doc/plan.rst \
	    --shift-sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc --capture-sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_capture.sdc --out $@

flow-handoff: $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
              $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_SCAN)

# Read-back of every view, summary in HANDOFF_DIR/readback.txt
flow-handoff-check: flow-handoff
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR)

# The read-back seen to fail on a timing view cut short and on a scan
# description that names a flip-flop the netlist lacks. Each bad set links
# the good views and replaces one of them.
flow-handoff-bad: flow-handoff
	rm -rf $(HANDOFF_BAD)
	for case in liberty scan; do \
	    mkdir -p $(HANDOFF_BAD)/$$case; \
	    for view in $(abspath $(HANDOFF_DIR))/*; do \
	        if [ -f $$view ] && [ $$(basename $$view) != readback.txt ]; then ln -s $$view $(HANDOFF_BAD)/$$case/; fi; \
	    done; \
	done
	rm $(HANDOFF_BAD)/liberty/$(DESIGN_TOP)_slow_1p08V_125C.lib
	head -c 90000 $(HANDOFF_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.lib > $(HANDOFF_BAD)/liberty/$(DESIGN_TOP)_slow_1p08V_125C.lib
	rm $(HANDOFF_BAD)/scan/$(DESIGN_TOP)_scan.toml
	sed '0,/^last /s/^last     = "/last     = "u_core.u_missing./' $(HANDOFF_SCAN) > $(HANDOFF_BAD)/scan/$(DESIGN_TOP)_scan.toml
	if $(HANDOFF_CHECK) --dir $(HANDOFF_BAD)/liberty --only liberty > $(HANDOFF_BAD)/liberty.log 2>&1; then \
	    echo "handoff-bad: a truncated Liberty view was read back"; exit 1; fi
	grep -A1 'Liberty slow_1p08V_125C: FAILED' $(HANDOFF_BAD)/liberty.log
	if $(HANDOFF_CHECK) --dir $(HANDOFF_BAD)/scan --only scan > $(HANDOFF_BAD)/scan.log 2>&1; then \
	    echo "handoff-bad: a scan description naming a missing flip-flop was read back"; exit 1; fi
	grep -A1 'Scan description: FAILED' $(HANDOFF_BAD)/scan.log | grep 'u_core.u_missing.*not in the netlist'
	@echo "handoff-bad: the read-back failed on both bad views, as it must"

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ------------------------------------------------------------------------------
include tools/equiv.mk
