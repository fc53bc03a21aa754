# ------------------------------------------------------------------------------
# pad_drive.tcl : drive of the data pads' output enables
# ------------------------------------------------------------------------------
# The SRAM columns take the core's edge behind the data pads, so each enable
# register and its gate sit 80 to 400 um of wire from the pad's c2p_en. The
# gate is therefore given drive 2, and the register's scan load, which can
# lie far off in the chain order, gets a buffer of its own beside the register.
# That buffer is held, since it drives a pin that the functional mode leaves
# untimed and timing repair would take it out again.

set enable_gates   0
set scan_buffers   0
set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]

foreach enable_pin [get_pins -hierarchical */c2p_en] {
    set enable_net [get_nets -of_objects $enable_pin]
    set gate_pin   [get_pins -of_objects $enable_net -filter "direction == output"]
    set gate       [get_cells -of_objects $gate_pin]
    set master     [get_property $gate ref_name]

    # Gate into the enable
    if {[regsub {_1$} $master {_2} stronger] && [llength [get_lib_cells -quiet */$stronger]]} {
        replace_cell $gate $stronger
        incr enable_gates
    }

    # Scan load of the enable register
    foreach input_pin [get_pins -of_objects $gate -filter "direction == input"] {
        set input_net [get_nets -of_objects $input_pin]
        set driver    [get_pins -quiet -of_objects $input_net -filter "direction == output"]
        if {![llength $driver]} {
            continue
        }
        set register [get_cells -of_objects $driver]
        if {![string match sg13g2_sdf* [get_property $register ref_name]]} {
            continue
        }
        set scan_loads [get_pins -of_objects $input_net -filter "direction == input && lib_pin_name == SCD"]
        if {![llength $scan_loads]} {
            continue
        }
        set origin [[[$block findInst [get_full_name $register]] getBBox] xMin]
        set bottom [[[$block findInst [get_full_name $register]] getBBox] yMin]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $scan_loads \
            -location [list [expr {double($origin) / $dbu}] [expr {double($bottom) / $dbu}]] \
            -buffer_name pad_enable_scan_buf -net_name pad_enable_scan_net]
        set_dont_touch [get_cells [get_full_name $buffer]]
        incr scan_buffers
    }
}
puts "pad_drive: $enable_gates enable gates given drive 2, $scan_buffers scan loads buffered"
if {$enable_gates + $scan_buffers == 0 && [llength [get_pins -hierarchical */c2p_en]]} {
    error "pad_drive: no enable gate or scan load was found"
}
