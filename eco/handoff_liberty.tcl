# ------------------------------------------------------------------------------
# handoff_liberty.tcl : functional timing view of the ECO's layout
# ------------------------------------------------------------------------------
# The flow's view step, with the scan data pins cut. Their setup checks carry
# no condition on scan enable, and the functional constraints cut them with
# false paths to the pins, which a timing model can't carry. So the model
# would keep the scan-in path from sram_dq[7] through two buffers to the
# first flip-flop of chain 7, a path that only shift mode uses.
rename write_timing_model write_timing_model_of_session

proc write_timing_model {args} {
    set scan_data_pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match sg13g2_sdfrbp* [get_property $cell ref_name]]} {
            lappend scan_data_pins [get_pins -of_objects $cell -filter "lib_pin_name == SCD"]
        }
    }
    if {[llength $scan_data_pins] == 0} {
        error "handoff: no scan data pin found"
    }
    set_disable_timing $scan_data_pins
    puts "handoff: timing through [llength $scan_data_pins] scan data pins disabled"
    write_timing_model_of_session {*}$args
}

source flow/handoff.tcl
