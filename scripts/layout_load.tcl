# ------------------------------------------------------------------------------
# layout_load.tcl : a flow layout in OpenROAD for the own reports
# ------------------------------------------------------------------------------
# Sourced with LAYOUT_DEF and LAYOUT_ROUTED set, and the corners to read in
# layout_corners (slow and fast unless set).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
if {![info exists layout_corners]} {
    set layout_corners {slow fast}
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
foreach lef [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set corner_views {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners {*}$layout_corners
foreach corner $layout_corners {
    lassign [dict get $corner_views $corner] cells pads srams
    read_liberty -corner $corner $::env(STDCELL_LIB_DIR)/sg13g2_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_$pads.lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
    }
}
read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl

# Extracted wires on a routed layout, estimates before routing
set routed [expr {[llength [get_nets -quiet *]] > 0 && $::env(LAYOUT_ROUTED)}]
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "PARASITICS extracted"
} else {
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
}
