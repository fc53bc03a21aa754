# ------------------------------------------------------------------------------
# handoff_liberty.tcl : functional timing view with scan data cut
# ------------------------------------------------------------------------------
# The flow's view step, with the scan data pins cut. Their setup checks carry
# no condition on scan enable, and the functional constraints cut them with
# false paths to the pins, which a timing model can't carry. So the model
# would keep the scan-in path from sram_dq[7] through two buffers to the
# first flip-flop of chain 7, a path that only shift mode uses.
rename write_timing_model write_timing_model_of_session

proc write_timing_model {args} {
    set scan_flops {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match sg13g2_sdfrbp* [get_property $cell ref_name]]} {
            lappend scan_flops $cell
        }
    }
    if {[llength $scan_flops] == 0} {
        error "handoff: no scan flip-flop found"
    }

    # The checks between clock and scan data; disabling the pin alone leaves
    # them in the model
    set_disable_timing -from CLK -to SCD $scan_flops
    puts "handoff: scan data checks of [llength $scan_flops] flip-flops disabled"
    write_timing_model_of_session {*}$args
}

source flow/handoff.tcl
