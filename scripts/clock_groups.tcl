# ------------------------------------------------------------------------------
# clock_groups.tcl : insertion delay and skew per shift group
# ------------------------------------------------------------------------------
# Run in OpenROAD with LAYOUT_DEF and LAYOUT_ROUTED set, on a layout with its
# clock tree. Each group root is timed at the slow corner in the functional
# selection, with the sinks behind bank gates apart from the direct ones and
# the ring branch left out:
#   openroad -exit scripts/clock_groups.tcl
# Exits 1 when a group has no sinks or a sink has no clock arrival.

set layout_corners slow
source scripts/layout_load.tcl

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------
proc net_of {pin} {
    return [get_nets -quiet -of_objects $pin]
}

proc driver_cell {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $pin]
    }
    return {}
}

# The bank gate ahead of a clock pin through the tree's buffers, or nothing
proc gate_ahead {pin} {
    set net [net_of $pin]
    while {$net ne ""} {
        set cell [driver_cell $net]
        if {$cell eq ""} { return {} }
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp* $ref]} { return $cell }
        if {![string match sg13g2_buf_* $ref]} { return {} }
        set net [net_of [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
    }
    return {}
}

# The clock multiplexer ahead of a clock pin, through buffers and gates
proc mux_ahead {pin} {
    set net [net_of $pin]
    while {$net ne ""} {
        set cell [driver_cell $net]
        if {$cell eq ""} { return {} }
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_mux2_* $ref]} { return $cell }
        if {[string match sg13g2_*lgcp* $ref]} {
            set net [net_of [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
        } elseif {[string match sg13g2_buf_* $ref]} {
            set net [net_of [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
        } else {
            return {}
        }
    }
    return {}
}

proc range_of {values} {
    if {![llength $values]} {
        return [list - - -]
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

# ------------------------------------------------------------------------------
# Roots in the functional selection
# ------------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach group {0 1 2 3} {
    set mux [get_cells "u_core.u_clock_reset.g_group\[$group\].u_mux*"]
    if {[llength $mux] != 1} {
        puts "ERROR [llength $mux] cells for the root of group $group"
        exit 1
    }
    create_clock -name group$group -period 10 [get_pins -of_objects $mux -filter "lib_pin_name == X"]
    set root_names($group) [get_full_name $mux]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals at the slow corner
# ------------------------------------------------------------------------------
set failures 0
puts [format "%-6s %6s %6s %6s %5s  %-23s %-23s %-23s %s" group sinks direct gated gates \
    "all min/max/skew ns" "direct min/max/skew" "gated min/max/skew" "gate clock pins min/max"]
foreach group {0 1 2 3} {
    set direct {}
    set gated {}
    set gates {}
    set latest {}
    set other 0
    foreach pin [all_registers -clock group$group -clock_pins] {
        # The ring branch hangs on root 0 and is reported with the ring tree
        if {[get_full_name [mux_ahead $pin]] ne $root_names($group)} {
            incr other
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "ERROR no clock arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        set gate [gate_ahead $pin]
        if {$gate eq ""} {
            lappend direct $arrival
        } else {
            lappend gated $arrival
            dict set gates [get_full_name $gate] $gate
        }
    }
    set gate_arrivals {}
    dict for {name gate} $gates {
        lappend gate_arrivals [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
    }
    if {![llength $direct] && ![llength $gated]} {
        puts "ERROR group $group has no clock sinks"
        incr failures
    }
    lassign [range_of $gate_arrivals] gate_low gate_high
    puts [format "GROUP %-1d %6d %6d %6d %5d  %-23s %-23s %-23s %s/%s" $group \
        [expr {[llength $direct] + [llength $gated]}] [llength $direct] [llength $gated] [dict size $gates] \
        [join [range_of [concat $direct $gated]] /] [join [range_of $direct] /] [join [range_of $gated] /] \
        $gate_low $gate_high]
    puts "LATEST $group [lindex $latest 1], $other sinks on other branches left out"
}
exit [expr {$failures ? 1 : 0}]
