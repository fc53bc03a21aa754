# ------------------------------------------------------------------------------
# flow_power.tcl : workload power of a layout stage
# ------------------------------------------------------------------------------
# Run in OpenROAD from the repository's top folder with LAYOUT_DEF, LAYOUT_ROUTED,
# ACTIVITY_FILE and ACTIVITY_SCOPE set. The activity is the netlist's own
# workload run (make workload-activity); nets that a later stage renamed or
# added take the default activity, so a placed stage's figure is an estimate.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# ------------------------------------------------------------------------------
# Layout at the slow corner
# ------------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
foreach lef [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
define_corners slow
read_liberty -corner slow $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(LAYOUT_DEF)

if {$::env(LAYOUT_ROUTED)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
source constraints/func.sdc
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation
report_power -corner slow -digits 4

# Clock gates and the flip-flops behind them
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
puts "clock gates: [llength $gates]"
report_power -corner slow -digits 4 -instances $gates
