# ------------------------------------------------------------------------------
# layout_report.tcl : clock insertion delay and skew by tree
# ------------------------------------------------------------------------------
# Run by scripts/layout_report.py in OpenROAD with LAYOUT_DEF set. Prints one
# line a tree and corner: "TREE name corner min_ns max_ns skew_ns sinks".

source scripts/layout_load.tcl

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
