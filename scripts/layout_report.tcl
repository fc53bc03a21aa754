# ------------------------------------------------------------------------------
# layout_report.tcl : clock insertion delay and skew by tree
# ------------------------------------------------------------------------------
# Run by scripts/layout_report.py in OpenROAD with LAYOUT_DEF set. Prints one
# line a tree and corner: "TREE name corner min_ns max_ns skew_ns sinks".

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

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

define_corners slow fast
foreach {corner cells pads srams} {
    slow stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C
    fast stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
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

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------
proc root_pin {pattern pin} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        puts "ERROR [llength $cells] cells match $pattern"
        exit 1
    }
    return [get_pins [get_full_name $cells]/$pin]
}

set roots [dict create \
    clk_group0 [root_pin {u_core.u_clock_reset.g_group[0].u_mux*} X] \
    clk_group1 [root_pin {u_core.u_clock_reset.g_group[1].u_mux*} X] \
    clk_group2 [root_pin {u_core.u_clock_reset.g_group[2].u_mux*} X] \
    clk_group3 [root_pin {u_core.u_clock_reset.g_group[3].u_mux*} X] \
    macro      [root_pin {u_core.u_clock_reset.u_macro_gate*} GCLK] \
    ring       [root_pin {u_core.u_clock_reset.u_ring_mux*} X]]

# Insertion delay from each root to its sinks, in the functional selection
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
dict for {name pin} $roots {
    create_clock -name $name -period 10 $pin
}
set_propagated_clock [all_clocks]

proc latency_text {name corner} {
    utl::teeStringBegin
    report_clock_latency -clocks $name -scenes $corner -digits 3
    return [utl::teeStringEnd]
}

dict for {name pin} $roots {
    foreach corner {slow fast} {
        puts "LATENCY $name $corner [string map [list "\n" " | "] [latency_text $name $corner]]"
    }
}

# ------------------------------------------------------------------------------
# Test clock in shift, from its port through the stagger
# ------------------------------------------------------------------------------
foreach name [dict keys $roots] {
    delete_clock [get_clocks $name]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
foreach group {0 1 2 3} {
    set_case_analysis 1 [get_pins -of_objects [get_cells "u_core.u_clock_reset.g_group\[$group\].u_mux*"] -filter "lib_pin_name == S"]
}
create_clock -name test_clk -period 40 [get_ports test_clk]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    puts "LATENCY test_clk $corner [string map [list "\n" " | "] [latency_text test_clk $corner]]"
}
