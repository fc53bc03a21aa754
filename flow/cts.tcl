# ------------------------------------------------------------------------------
# cts.tcl : clock tree and repair after the tree
# ------------------------------------------------------------------------------
source flow/setup.tcl
set start [stage_clock]
load_stage 3_place
source flow/spares.tcl
hold_spare_cells 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder clones the group multiplexers unless they are held, and the
# constraints find the clock structure by its cells: the clock wrappers'
# multiplexers, delay lines and clock gate stay as built.
set clock_wrapper_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_dlygate* || ref_name =~ sg13g2_*lgcp*"] {
    if {[string match u_core.u_clock_reset.* [get_full_name $cell]]} {
        lappend clock_wrapper_cells $cell
    }
}
set_dont_touch $clock_wrapper_cells

# The bank gates are held too. The stitch gave each one a single shift group
# and that group's root, which a copy made by the tree would break.
set bank_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    if {![string match u_core.u_clock_reset.* [get_full_name $cell]]} {
        lappend bank_gates $cell
    }
}
if {[llength $bank_gates]} {
    set_dont_touch $bank_gates
}
puts "cts: [llength $bank_gates] bank gates held"

# The kit's fanout limit of 8 binds the tree too, so leaves take clusters of 8.
# No buffer distance is given: 100 um made the group trees nine levels deep
# and their insertion delay 3.25 ns at the slow corner.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -apply_ndr none

# The tree builder gives the core clock multiplexer's net a tree of its own,
# several levels deep, though its only loads are the group multiplexers and
# the macro clock gate beside it. Those levels delay every register and macro
# alike and leave the SRAM port's output paths short against the forwarded
# clock, which is taken ahead of the tree, so they are taken out again.
set core_mux_net [get_nets -of_objects [get_pins -of_objects $core_mux -filter "direction == output"]]
set trunk_buffers {}
set nets [list $core_mux_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
            lappend trunk_buffers [get_full_name $cell]
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
if {[llength $trunk_buffers]} {
    remove_buffers {*}$trunk_buffers
}
puts "cts: [llength $trunk_buffers] buffers taken off the core clock multiplexer's net"
repair_clock_nets

# The spare flip-flops are sinks of the tree now, and are held from here on
hold_spare_cells 1

# Port budgets follow the tree, so the constraints are read again. Reading
# them again keeps the estimates of the insertion delay and of the forwarded
# clock's pad path, which would then stand for the tree at every corner, so
# they are removed first.
unset_clock_latency [get_clocks clk]
unset_clock_latency -source [get_clocks sram_clk]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Slack with the tree alone, ahead of repair
estimate_parasitics -placement
set report_name tree
source flow/report.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold into the SRAMs needs a margin of 0.1 ns
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

set report_name cts
source flow/report.tcl
save_stage 4_cts
report_stage_time cts $start
