# ------------------------------------------------------------------------------
# reset_tree.tcl : buffer trees of the core and ring resets
# ------------------------------------------------------------------------------
# Repair buffers a reset net for fanout alone, in chains of small buffers up
# to 22 deep. Each domain reset gets a balanced tree here instead, ahead of
# repair, and its nets and buffers are marked dont_touch so that no later
# repair buffers or sizes them again.

set reset_fanout  8
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_slew    0.3

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Points are {pin x y}. The set is halved across its longer side until each
# part has at most reset_fanout pins, so the parts are compact and of even size.
proc pin_clusters {points} {
    global reset_fanout
    if {[llength $points] <= $reset_fanout} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [pin_clusters [lrange $sorted 0 $half-1]] [pin_clusters [lrange $sorted $half end]]]
}

proc load_points {net} {
    set points {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list $pin $x $y]
    }
    return $points
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The synchronizer's output is the clock wrapper's multiplexer whose A1 input
# is the reset pin, through the inverters that synthesis put after the pad.
# Levels are built from the sinks up, one buffer at the centre of each
# cluster, until the multiplexer drives a single buffer.
set reset_tree_nets    {}
set reset_tree_buffers {}

foreach {domain port} {core rst_n ring ring_rst_n} {
    set pad_net [get_full_name [pad_core_net $port]]
    set sync_mux {}
    foreach mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"] {
        if {![string match u_core.u_clock_reset.* [get_full_name $mux]]} continue
        set input [unbuffered_net [get_nets -of_objects [get_pins -of_objects $mux -filter "lib_pin_name == A1"]]]
        if {[get_full_name $input] eq $pad_net} {
            lappend sync_mux $mux
        }
    }
    if {[llength $sync_mux] != 1} {
        error "reset_tree: expected one synchronizer output on $port, found [llength $sync_mux]"
    }
    set root [get_nets -of_objects [get_pins -of_objects $sync_mux -filter "direction == output"]]
    set sinks [llength [get_pins -of_objects $root -filter "direction == input"]]
    foreach pin [get_pins -of_objects $root -filter "direction == input"] {
        if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
            error "reset_tree: the $domain reset is buffered already"
        }
    }
    lappend reset_tree_nets $root

    set level 0
    while {[llength [get_pins -of_objects $root -filter "direction == input"]] > 1} {
        incr level
        set clusters [pin_clusters [load_points $root]]
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]

            # The multiplexer is too weak for a wire to the core's centre, so
            # the top buffer stands beside it and drives that wire.
            if {[llength $clusters] == 1} {
                lassign [[sta::sta_to_db_pin [get_pins -of_objects $sync_mux -filter "direction == output"]] getAvgXY] found x y
            }
            set buffer [insert_buffer -buffer_cell [lindex $reset_buffers 0] \
                -load_pins [lmap point $cluster { lindex $point 0 }] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${domain}_reset_level${level}_ -net_name ${domain}_reset_level${level}_]
            lappend reset_tree_buffers $buffer
            lappend reset_tree_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        }
    }
    puts "reset tree: $domain reset from [get_full_name $sync_mux], $sinks sinks, $level levels"
}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
# Each buffer takes the smallest size whose output slew at the slow corner is
# within reset_slew. The leaves come first, since their input pins load the
# level above.
estimate_parasitics -placement
foreach buffer $reset_tree_buffers {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    foreach cell $reset_buffers {
        replace_cell $buffer $cell
        if {[get_property $output slew_max] <= $reset_slew} break
    }
}

# Repair would size the buffers down for area and add to the nets again
set_dont_touch $reset_tree_nets
set_dont_touch $reset_tree_buffers
puts "reset tree: [llength $reset_tree_buffers] buffers and [llength $reset_tree_nets] nets marked dont_touch"
