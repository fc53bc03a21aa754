# ------------------------------------------------------------------------------
# activity.mk : SRAM macro accesses over the workload window
# ------------------------------------------------------------------------------

.PHONY: macro-activity

MACRO_ACTIVITY_DIR    ?= build/macro_activity
MACRO_ACTIVITY_CORNER ?= slow_1p08V_125C

# Reads and writes per macro and per cycle from the RTL, with the fetch reads
# that no unit takes, at the sign-off's power corner
macro-activity:
	STDCELL_LIB_DIR=$(STDCELL_LIB_DIR) $(PYTHON) scripts/macro_activity.py --src . --out $(MACRO_ACTIVITY_DIR) \
	  --jobs 4 --corner $(MACRO_ACTIVITY_CORNER)
