# ------------------------------------------------------------------------------
# capture_window.sdc : scan_en window at the capture edges
# ------------------------------------------------------------------------------
source constraints/common.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The edges of capture, with scan_en free: the capture edge that follows shift
# and the one after which shift resumes. The stagger is bypassed at both.
set_case_analysis 1 [get_ports test_mode]
set stagger_select 0

# The scan flip-flops take their scan data pin only while scan_en is high,
# which it never is at a capture edge. Before the scan swap nothing matches.
set unused_data_pins [scan_flop_pins SCD]
if {[llength $unused_data_pins]} {
    set_false_path -to $unused_data_pins
}

# ------------------------------------------------------------------------------
# Clocks and interfaces
# ------------------------------------------------------------------------------
source constraints/test_clock.tcl
source constraints/scan_enable.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
