# ------------------------------------------------------------------------------
# common.tcl : board loads, drivers, derates and clock-structure queries
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------
# Loads and drivers of the specification's board table. Input delays already
# hold the outside device's drive into the board, so inputs carry no board
# load. sram_dq is bidirectional: a driving cell there would see the 10 pF
# board load, so its read edge is given as a transition instead.
set_load 10.0 [get_ports {sram_addr[*] sram_ce_n sram_we_n sram_oe_n sram_bw_n[*]}]
set_load  9.0 [get_ports {sram_dq[*]}]
set_load  5.0 [get_ports {sram_clk ring_tx_data ring_tx_sync}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk test_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ring_rst_n ring_rx_data ring_rx_sync test_mode scan_en}]
set_input_transition 0.5 [get_ports {sram_dq[*]}]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------
# Stagger between neighbouring shift groups: 2.5 ns typical, 3.8 ns slow and
# 1.7 ns fast. Before the clock tree the typical step stands in for it.
set stagger_ns 2.5

# The core-side net of a pad, found from the port. The top-level net has the
# port's name; OpenSTA takes no port for get_nets -of_objects.
proc pad_core_net {port} {
    foreach pin [get_pins -of_objects [get_nets $port]] {
        set pad [get_cells -of_objects $pin]
        foreach inner [get_pins -of_objects $pad -filter "direction == output"] {
            if {[get_property $inner lib_pin_name] eq "p2c"} {
                return [get_nets -of_objects $inner]
            }
        }
    }
    error "no input pad on port $port"
}

# The cell that drives a net, or nothing
proc net_driver {net} {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $pin]
    }
    return {}
}

# The net ahead of the buffers and inverter pairs that repair put on a net
proc unbuffered_net {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [get_property $driver ref_name]]} {
            return $net
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "lib_pin_name == A"]]
    }
}

# Clock multiplexers on the test clock: {core_mux {root0 root1 root2 root3}}.
# Group root g takes the test clock through g delay lines, so the roots are
# ordered by the delay cells ahead of their A1 input.
proc clock_muxes {} {
    set test_clk_net [get_full_name [pad_core_net test_clk]]
    set core_mux {}
    set roots {}
    foreach mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"] {
        set net [unbuffered_net [get_nets -of_objects [get_pins -of_objects $mux -filter "lib_pin_name == A1"]]]
        set delays 0
        while {$net ne "" && [get_full_name $net] ne $test_clk_net} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match sg13g2_dlygate* [get_property $driver ref_name]]} {
                set net ""
                break
            }
            incr delays
            set net [unbuffered_net [get_nets -of_objects [get_pins -of_objects $driver -filter "lib_pin_name == A"]]]
        }
        if {$net eq ""} continue
        set select [get_full_name [unbuffered_net [get_nets -of_objects [get_pins -of_objects $mux -filter "lib_pin_name == S"]]]]
        if {$select eq [get_full_name [pad_core_net test_mode]]} {
            set core_mux $mux
        } else {
            lappend roots [list $delays $mux]
        }
    }
    if {$core_mux eq "" || [llength $roots] != 4} {
        error "clock_muxes: expected the core clock multiplexer and four group roots"
    }
    return [list $core_mux [lmap entry [lsort -integer -index 0 $roots] { lindex $entry 1 }]]
}

# The macro clock gate: the clock-gate cell fed by the core clock multiplexer,
# through the buffers that the clock tree puts between them
proc macro_clock_gate {core_mux} {
    set nets [list [get_nets -of_objects [get_pins -of_objects $core_mux -filter "lib_pin_name == X"]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set ref  [get_property $cell ref_name]
            if {[string match sg13g2_*lgcp* $ref]} {
                return $cell
            }
            if {[regexp {^sg13g2_buf_} $ref]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    error "macro_clock_gate: no clock gate on the core clock"
}

# The enable pins of the bank clock gates: every clock-gate cell but the
# macro clock gate
proc bank_gate_enable_pins {macro_gate} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
        if {[get_full_name $cell] ne [get_full_name $macro_gate]} {
            lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
        }
    }
    return $pins
}

# One data pin of every scan flip-flop: D or SCD
proc scan_flop_pins {pin} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
    }
    return $pins
}

# The scan data pins of the registers that the given clocks clock and the
# excluded clocks do not
proc scan_data_pins_of {clocks {excluded {}}} {
    set skip {}
    if {[llength $excluded]} {
        foreach pin [all_registers -clock [get_clocks $excluded] -data_pins] {
            dict set skip [get_full_name $pin] 1
        }
    }
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clocks] -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SCD" && ![dict exists $skip [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

lassign [clock_muxes] core_mux group_roots
set macro_gate [macro_clock_gate $core_mux]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set xsram_outputs [get_ports {sram_addr[*] sram_ce_n sram_we_n sram_oe_n sram_bw_n[*]}]
set xsram_data    [get_ports {sram_dq[*]}]
set ring_inputs   [get_ports {ring_rx_data ring_rx_sync}]
set ring_outputs  [get_ports {ring_tx_data ring_tx_sync}]
