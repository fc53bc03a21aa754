# ------------------------------------------------------------------------------
# core_clock.tcl : core clock, forwarded clock and external SRAM port
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 10.0 [get_ports clk]

# sram_clk repeats the clk pad ahead of the tree, so its pin is the reference
# of the external SRAM port.
create_generated_clock -name sram_clk -source [get_ports clk] -divide_by 1 [get_ports sram_clk]

# Before the tree is built, clocks are ideal. The specification's estimates
# stand in for the insertion delay of the tree (1.0 ns) and for the forwarded
# clock's path through the clk and sram_clk pads (3.6 ns), which would
# otherwise both count as zero and misjudge every SRAM port path.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 1.0 [get_clocks clk]
    set_clock_latency -source 3.6 [get_clocks sram_clk]
}

set_clock_uncertainty -setup 0.3  [get_clocks {clk sram_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk sram_clk}]

# ------------------------------------------------------------------------------
# External SRAM port, against sram_clk at its pin
# ------------------------------------------------------------------------------
set_output_delay -clock sram_clk -max 4.5 [concat $xsram_outputs $xsram_data]
set_output_delay -clock sram_clk -min 0.0 [concat $xsram_outputs $xsram_data]
set_input_delay  -clock sram_clk -max 5.0 $xsram_data
set_input_delay  -clock sram_clk -min 0.0 $xsram_data

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the synchronizer, so it keeps a
# bound of one core period and no hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
