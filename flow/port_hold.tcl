# ------------------------------------------------------------------------------
# port_hold.tcl : hold padding on the SRAM data pads' enable paths
# ------------------------------------------------------------------------------
# Hold repair does not buffer the short paths from the output-enable registers
# through their gate into the data pads, which the forwarded clock's pad
# delay leaves short at the fast corner. Each gets buffers ahead of its gate,
# one at a time, until hold keeps the margin into the SRAM, as long as setup
# at the slow corner keeps its own.
set port_hold_margin  0.1
set port_setup_margin 0.3
set port_hold_cell    sg13g2_buf_1
set port_hold_count   0

foreach port [get_ports {sram_dq[*]}] {
    for {set step 0} {$step < 8} {incr step} {
        set path [lindex [find_timing_paths -corner fast -path_delay min -to $port] 0]
        if {$path eq "" || [get_property $path slack] >= $port_hold_margin} {
            break
        }
        set gate_pin [get_property [lindex [get_property $path points] 1] pin]
        # A held cell (spare, identification tie, reset tree) takes no new net
        if {[[[sta::sta_to_db_pin $gate_pin] getInst] isDoNotTouch]} {
            break
        }
        set setup [lindex [find_timing_paths -corner slow -path_delay max -through $gate_pin] 0]
        if {$setup ne "" && [get_property $setup slack] < $port_setup_margin} {
            break
        }
        insert_buffer -buffer_cell $port_hold_cell -load_pins $gate_pin \
            -buffer_name port_hold -net_name port_hold
        incr port_hold_count
    }
    set path [lindex [find_timing_paths -corner fast -path_delay min -to $port] 0]
    puts [format "port hold: %-12s %6.3f ns" [get_full_name $port] [get_property $path slack]]
}
puts "port hold: $port_hold_count buffers"
