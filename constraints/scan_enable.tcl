# ------------------------------------------------------------------------------
# scan_enable.tcl : tester's scan_en window
# ------------------------------------------------------------------------------

# The tester moves scan_en only from 15 ns to 23 ns after the rising edge of
# test_clk at its pin, so that it is stable at every group's rising edge and
# at the stagger select's falling edge (specification section 12.3).
set scan_en_min 15.0
set scan_en_max 23.0
set_input_delay -clock test_clk -min $scan_en_min [get_ports scan_en]
set_input_delay -clock test_clk -max $scan_en_max [get_ports scan_en]
