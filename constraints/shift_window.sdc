# ------------------------------------------------------------------------------
# shift_window.sdc : scan_en window at the shift edges
# ------------------------------------------------------------------------------
source constraints/common.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The edges of shift, with scan_en free: the last shift edge before capture
# and the first one after it. The group roots are staggered at both.
set_case_analysis 1 [get_ports test_mode]
set stagger_select 1

# scan_en is 1 at every staggered edge, so the macro clock is stopped there.
# The timer does not carry the enable through the gate's latch, so its output
# is held here.
set_case_analysis 0 [get_pins -of_objects $macro_gate -filter "lib_pin_name == GCLK"]

# The scan flip-flops take their functional data pin only while scan_en is
# low, which it never is at a staggered edge. Before the scan swap nothing
# matches.
set unused_data_pins [scan_flop_pins D]
if {[llength $unused_data_pins]} {
    set_false_path -to $unused_data_pins
}

# ------------------------------------------------------------------------------
# Clocks and interfaces
# ------------------------------------------------------------------------------
source constraints/test_clock.tcl
source constraints/scan_enable.tcl

# scan_en is 1 at every staggered edge and opens every bank gate there, so the
# gates' functional enables, which registers launch, are not used at these
# edges. The enable from scan_en itself stays timed.
set bank_gate_pins [bank_gate_enable_pins $macro_gate]
if {[llength $bank_gate_pins]} {
    set_false_path -from [get_clocks test_clk_g*] -to $bank_gate_pins
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
